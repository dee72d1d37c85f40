source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# PARTITION CLOCK
# Buffers of the partitions' branch, and of the chain that sets it against
# the register tree, with the chain's rough step at SS and its longest length.
set part_clock_pin core_clk
set part_clock_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 20.0
set max_delay_buffers 40

read_db $out_dir/placed.odb
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
top_flow_timing
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and the partitions on a macro tree of
# their own, clocked apart from the registers. The SRAM clock pins leave the
# net for the build and join the register tree after it. The partitions' pins
# leave it too and get a branch of their own from the clock port, which leads
# the registers by the partitions' internal insertion delay.
set sram_clock_pins {}
set part_clock_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match fakeram* $master_name] } {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  } elseif { $master_name == "spb_part" } {
    set iterm [$inst findITerm $part_clock_pin]
    lappend part_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# LEAF REACH
# Registers farther than leaf_reach from their leaf buffer are grouped, each
# group within leaf_reach, and every group gets a copy of the buffer on the
# same input, placed at the group's median.
proc reach_groups { pins span } {
  if { [llength $pins] < 2 } {
    return [list $pins]
  }
  foreach axis {1 2} {
    set values [lsort -integer [lmap pin $pins { lindex $pin $axis }]]
    set extent($axis) [expr { [lindex $values end] - [lindex $values 0] }]
  }
  if { $extent(1) + $extent(2) <= $span } {
    return [list $pins]
  }
  set axis [expr { $extent(1) >= $extent(2) ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $pins]
  set cut 1
  set widest -1
  for { set i 1 } { $i < [llength $sorted] } { incr i } {
    set gap [expr { [lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $i
    }
  }
  return [concat [reach_groups [lrange $sorted 0 $cut-1] $span] [reach_groups [lrange $sorted $cut end] $span]]
}

set reach [expr { round($leaf_reach * $dbu) }]
set copies 0
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] == "NULL" } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  lassign [$inst getLocation] bx by
  set far {}
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] || [[$load getMTerm] getName] != "CLK" } {
      continue
    }
    lassign [$load getAvgXY] found x y
    if { abs($x - $bx) + abs($y - $by) > $reach } {
      lappend far [list $load $x $y]
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  foreach group [reach_groups $far $reach] {
    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_reach_$copies]
    set copy_net [odb::dbNet_create $block clknet_reach_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach pin $group {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $copy_net
    }
    set xs [lsort -integer [lmap pin $group { lindex $pin 1 }]]
    set ys [lsort -integer [lmap pin $group { lindex $pin 2 }]]
    set middle [expr { [llength $group] / 2 }]
    $copy setLocation [lindex $xs $middle] [lindex $ys $middle]
    $copy setPlacementStatus PLACED
    utl::info FLW 508 "[llength $group] clock pins of [$net getName] moved to [$copy_net getName]."
    incr copies
  }
}
detailed_placement

# Each SRAM clock pin joins the leaf net of the buffer nearest to it, among
# those that drive register clock pins straight from the clock port, ahead of
# every clock gate.
proc ungated { buffer } {
  while { 1 } {
    set net [[$buffer findITerm A] getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "" } {
      return 0
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] == "NULL" } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { ![ungated $inst] } {
    continue
  }
  foreach load [$net getITerms] {
    if { [[$load getMTerm] getName] == "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]] } {
      lappend leaves [list $inst $net]
      break
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 502 "No clock buffer drives registers straight from the clock port."
}
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer net
    lassign [$buffer getLocation] bx by
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 501 "[[$iterm getInst] getName] clock on [$best getName], [format %.1f [expr { double($best_distance) / $dbu }]] um from its driver."
}

# DIVIDER GATE
# The tree builder counts no insertion below the divider's clock gate, whose
# registers are axi_clk's, and delays the gate's input to the latest gated
# branch of core_clk: axi_clk then reached its registers about 320 ps after
# core_clk's. Its delay buffers go, from the gate backwards, until axi_clk's
# registers are no later on average than core_clk's.
proc register_mean { clock corner } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    lappend times [dict get $corners $corner]
  }
  return [expr { 1e12 * [tcl::mathop::+ {*}$times] / [llength $times] }]
}

proc remove_delay_before { iterm } {
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  if { $driver == "" || ![string match *delaybuf* [$driver getName]] || [llength [$net getITerms]] != 2 } {
    return 0
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $iterm connect $input_net
  return 1
}

# The same for the delay buffers that follow the gate.
proc remove_delay_after { iterm } {
  set net [$iterm getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
  if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![string match *delaybuf* [$buffer getName]] } {
    return 0
  }
  set output_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach load [$output_net getITerms] {
    $load disconnect
    $load connect $net
  }
  odb::dbNet_destroy $output_net
  return 1
}

set divider_clock_pin ""
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [string match *clkdiv* [$inst getName]] } {
    set divider_clock_pin [$inst findITerm CLK]
    set divider_output_pin [$inst findITerm GCLK]
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
top_flow_timing
estimate_parasitics -placement
# One buffer is taken out to measure its delay, then as many more as the gap
# asks for, then one at a time.
set removed 0
set step 0.0
set core_mean [register_mean core_clk slow]
set axi_mean [register_mean axi_clk slow]
while { 1 } {
  utl::info FLW 507 [format "axi_clk registers at %.1f ps, core_clk's at %.1f ps, %d delay buffers removed." $axi_mean $core_mean $removed]
  set count [expr { $step > 0 ? max(1, int(($axi_mean - $core_mean) / $step)) : 1 }]
  if { $axi_mean <= $core_mean + 0.5 * $delay_step } {
    break
  }
  set done 0
  while { $done < $count && ([remove_delay_before $divider_clock_pin] || [remove_delay_after $divider_output_pin]) } {
    incr done
  }
  if { $done == 0 } {
    break
  }
  incr removed $done
  estimate_parasitics -placement
  set before $axi_mean
  set axi_mean [register_mean axi_clk slow]
  set step [expr { ($before - $axi_mean) / $done }]
}

# PARTITION BRANCH
# From the clock port a buffer drives a trunk up the spine to the point
# midway between the four partition clock pins, and a buffer there drives
# one buffer beside each pin. The four pins then see one delay.
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set pin_points {}
foreach iterm $part_clock_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_points [list $iterm $x $y]
}
set centre_x [expr { round([tcl::mathop::+ {*}[lmap p $pin_points { lindex $p 1 }]] / 4.0) }]
set centre_y [expr { round([tcl::mathop::+ {*}[lmap p $pin_points { lindex $p 2 }]] / 4.0) }]

proc clock_buffer { name master input output x y } {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set trunk [odb::dbNet_create $block clk_part_trunk]
set spread [odb::dbNet_create $block clk_part_spread]
$trunk setSigType CLOCK
$spread setSigType CLOCK
clock_buffer clk_part_root $part_clock_buffer $port_net $trunk $port_x [expr { $port_y + 2 * $dbu }]
clock_buffer clk_part_centre $part_clock_buffer $trunk $spread $centre_x $centre_y
set index 0
foreach point $pin_points {
  lassign $point iterm x y
  set name [[$iterm getInst] getName]
  set net [odb::dbNet_create $block clk_part_$name]
  $net setSigType CLOCK
  # One cell width inside the spine from the pin.
  set offset [expr { $x < $centre_x ? round(1.0 * $dbu) : round(-2.0 * $dbu) }]
  clock_buffer clk_part_leaf_$name $part_clock_buffer $spread $net [expr { $x + $offset }] $y
  $iterm connect $net
  incr index
}
detailed_placement

# REGISTER DELAY
# The registers' tree is started later than the partition branch by a chain
# of buffers at the clock port, until the registers' mean arrival exceeds the
# partitions' pin arrival by the partitions' internal insertion: the middle
# of the view's earliest and latest clock tree path, rising, at SS.
proc view_insertion { lib } {
  set file [open $lib]
  set text [read $file]
  close $file
  set found {}
  foreach kind {min max} {
    if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value] } {
      utl::error FLW 503 "$lib gives no ${kind}_clock_tree_path."
    }
    lappend found $value
  }
  return [expr { ([lindex $found 0] + [lindex $found 1]) / 2.0 }]
}
set insertion {}
foreach corner $corners {
  dict set insertion $corner [view_insertion [dict get $block_libs $corner]]
}

proc pin_arrival { pin_name corner } {
  set pin [get_pins $pin_name]
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $found core_clk $corner]]
}

# Lead of the registers' mean arrival over the partitions' mean pin arrival,
# less the insertion, at each corner.
proc clock_miss { } {
  global corners insertion part_clock_pins part_clock_pin
  set miss {}
  foreach corner $corners {
    set registers [mean_clock_arrival core_clk $corner]
    set pins 0.0
    foreach iterm $part_clock_pins {
      set pins [expr { $pins + [pin_arrival [[$iterm getInst] getName]/$part_clock_pin $corner] }]
    }
    set pins [expr { $pins / [llength $part_clock_pins] }]
    dict set miss $corner [list [expr { $registers - $pins - [dict get $insertion $corner] }] $registers $pins]
  }
  return $miss
}

# A buffer goes in between the port and what it drives on the late side:
# the register tree while the registers lead by too little, the partition
# branch while they lead by too much. The last one comes out again when it
# overshoots by more than it mended.
set part_side clk_part_root
proc delay_side { net late_side } {
  global block dbu port_x port_y delay_buffer chain part_side
  set delayed [odb::dbNet_create $block clk_delay_$chain]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set name [[$iterm getInst] getName]
    if { $late_side == "partitions" ? $name == "clk_part_root" : $name ni $part_side } {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  set name clk_delay_buffer_$chain
  if { $late_side == "partitions" } {
    lappend part_side $name
  }
  clock_buffer $name $delay_buffer $net $delayed $port_x [expr { $port_y + (4 + $chain) * $dbu }]
  incr chain
  return $name
}

proc undo_delay { name } {
  global block chain
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr chain -1
}

set chain 0
estimate_parasitics -placement
set miss [clock_miss]
while { 1 } {
  lassign [dict get $miss slow] slow_miss registers pins
  utl::info FLW 504 [format "Registers at %.1f ps, partition pins at %.1f ps, insertion %.1f ps: %.1f ps off at SS, %.1f at FF, %d delay buffers." \
    $registers $pins [dict get $insertion slow] $slow_miss [lindex [dict get $miss fast] 0] $chain]
  if { abs($slow_miss) < 0.5 * $delay_step || $chain >= $max_delay_buffers } {
    break
  }
  if { $slow_miss < 0 } {
    set last [delay_side $port_net registers]
  } else {
    set last [delay_side [[[$block findInst clk_part_root] findITerm A] getNet] partitions]
  }
  detailed_placement
  estimate_parasitics -placement
  set new_miss [clock_miss]
  set new_slow [lindex [dict get $new_miss slow] 0]
  if { $new_slow * $slow_miss < 0 } {
    if { abs($new_slow) > abs($slow_miss) } {
      undo_delay $last
      if { [lsearch $part_side $last] >= 0 } {
        set part_side [lsearch -all -inline -not -exact $part_side $last]
      }
      detailed_placement
      estimate_parasitics -placement
      set new_miss [clock_miss]
    }
    set miss $new_miss
    break
  }
  set miss $new_miss
}
if { $chain >= $max_delay_buffers } {
  utl::warn FLW 505 "The delay chain stopped at $max_delay_buffers buffers."
}
set part_chain [expr { [llength $part_side] - 1 }]
set file [open $reports/cts_partition_clock.txt w]
foreach corner $corners {
  lassign [dict get $miss $corner] off registers pins
  puts $file [format "%s: registers' mean %.1f ps, partition pins' mean %.1f ps, view insertion %.1f ps, off by %.1f ps" \
    $corner $registers $pins [dict get $insertion $corner] $off]
}
foreach iterm $part_clock_pins {
  set name [[$iterm getInst] getName]/$part_clock_pin
  puts $file [format "%s: %.1f ps at SS, %.1f ps at FF" $name [pin_arrival $name slow] [pin_arrival $name fast]]
}
puts $file "$chain delay buffers of $delay_buffer, $part_chain of them on the partition side"
close $file

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree exists.
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
top_flow_timing
estimate_parasitics -placement
report_stage cts_built

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# LEGALIZATION
# The first hold pass stops with misses on scan paths between gated
# branches, which a second pass on the legalized cells clears.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# CHECKS
check_constraints
check_supplies

# REPORTS
report_design_area
report_stage cts
tee -file $reports/cts_clock.txt {report_clock_skew -digits 1}
tee -append -file $reports/cts_clock.txt {report_clock_latency -digits 1}
write_db $out_dir/cts.odb.tmp
