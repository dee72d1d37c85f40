source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set corners slow
source flow/common/load.tcl

read_db $out_dir/final/$design.odb
write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef.tmp
