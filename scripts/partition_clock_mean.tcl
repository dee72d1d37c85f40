proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fail { detail } {
  puts "FAIL partition clock: $detail"
  exit 1
}

set corner [setting BUDGET_CORNER slow]
set kit_corner [dict get {slow SS fast FF} $corner]
set netlist [setting BUDGET_PART_NETLIST build/signoff/spb_part/layout/final.v]
set spef [setting BUDGET_PART_SPEF build/signoff/spb_part/parasitics/$kit_corner.spef]
set sdc [setting BUDGET_PART_SDC constraints/spb_part_func.sdc]
set out_dir [setting BUDGET_OUT build/checks/budgets]
file mkdir $out_dir
sta::set_thread_count [setting BUDGET_THREADS 1]

# LIBERTY AND NETLIST
source flow/common/asap7.tcl
suppress_msg 1212
foreach file [concat [kit_liberty $kit_corner {L R SL}] $macro_libs $netlist $spef $sdc] {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}
foreach lib [concat [kit_liberty $kit_corner {L R SL}] $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
if { ![link_design spb_part] } {
  fail "spb_part did not link"
}
if { [catch { read_spef $spef } message] } {
  fail "$spef: $message"
}

# CONSTRAINTS
# The partition's views are written from its SDC without driving cells, so
# that their arcs start at the clock pin itself. The mean is taken the same
# way, from copies of the constraints without set_driving_cell.
set copy_dir $out_dir/constraints_$corner
file mkdir $copy_dir
foreach file [glob -directory [file dirname $sdc] *] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all -line {^set_driving_cell.*$} $text {} text
  set handle [open $copy_dir/[file tail $file] w]
  puts -nonewline $handle $text
  close $handle
}
set ::clock_tree_built 1
if { [catch { source $copy_dir/[file tail $sdc] } message] } {
  fail "$sdc: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
worst_slack -max

# MEAN REGISTER CLOCK ARRIVAL
# Each register's latency is its rising clock arrival midway between early
# and late, as in flat timing. SRAM clock pins are left out.
set sum 0.0
set count 0
set unmeasured 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] is_memory] } {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $early eq "NULL" || $late eq "NULL" } {
    incr unmeasured
    continue
  }
  set sum [expr { $sum + ([$early arrival] + [$late arrival]) / 2 }]
  incr count
}
if { $count == 0 || $unmeasured } {
  fail "$count core_clk registers measured, $unmeasured without a clock arrival"
}
set mean [format %.2f [expr { 1e12 * $sum / $count }]]

set handle [open $out_dir/partition_clock_$corner.txt w]
puts $handle "core_clk $corner $mean $count"
close $handle
puts "PASS partition clock: mean core_clk arrival $mean ps at $corner over $count registers"
