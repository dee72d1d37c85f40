# The common finish stage with the top's flow-only timing
# (flow/spb/setup.tcl).
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $out_dir/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
top_flow_timing

# FILL
# Plain fillers only: decap cells added after routing can break spacing to
# the wires above them. Repair places L, R and SL cells at the top, and the
# placer fills each flavour's implant with that flavour's fillers.
set fill_cells [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# HAND-OFF FILES
set final $out_dir/final
write_def $final/$design.def
write_verilog $final/$design.v
write_db $final/$design.odb.tmp

# The stream step reads the DEF with these LEFs and puts these layouts into
# its cells.
set file [open $final/stream.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $file "lef [file normalize $lef]"
}
if { ![info exists block_gds] } {
  set block_gds {}
}
foreach gds [concat $cell_gds $block_gds] {
  puts $file "gds [file normalize $gds]"
}
close $file

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner $corners {
  read_spef -corner $corner $final/$design.spef
}

# REPORTS
report_design_area
report_stage final
