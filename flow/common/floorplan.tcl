source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set corners slow
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl

read_verilog $out_dir/synth.v
link_design $design
set_dont_use $dont_use_cells
read_constraints $::env(SDC)

# SCAN FLOPS
set excluded {}
set file [open $out_dir/synchronizers.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set excluded $name 1
}
close $file
scan_replace $excluded

source flow/$design/floorplan.tcl

# CHECKS
check_macros $macro_orientations 0.048
check_supplies
report_design_area
write_db $out_dir/floorplan.odb.tmp
