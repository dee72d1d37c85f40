source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set corners [list $corner]
source flow/common/load.tcl
source flow/common/checks.tcl

read_db $out_dir/final/$design.odb
set ::clock_tree_built 1
read_constraints [lmap file $::env(SDC) { file join $out_dir views $file }]
source flow/common/scan_timing.tcl
read_spef $out_dir/final/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/views/${design}_$corner.lib
