# The small partition's Liberty view at one corner, written as the flow
# writes the partition's views: from its SDC without driving cells.
set dir $::env(TEST_DIR)
set corner $::env(BUDGET_CORNER)
source flow/common/asap7.tcl
suppress_msg 1212
foreach lib [concat [kit_liberty [dict get {slow SS fast FF} $corner] {L R SL}] $macro_libs] {
  read_liberty $lib
}
read_verilog $dir/spb_part.v
link_design spb_part
read_spef $dir/spb_part.spef

file mkdir $dir/view_constraints
foreach file [glob constraints/*] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all -line {^set_driving_cell.*$} $text {} text
  set handle [open $dir/view_constraints/[file tail $file] w]
  puts -nonewline $handle $text
  close $handle
}
set ::clock_tree_built 1
source $dir/view_constraints/spb_part_func.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
write_timing_model -library_name spb_part_$corner -cell_name spb_part $dir/spb_part_$corner.lib
