# The top's metal-free ECO on a routed database: cells change threshold
# flavour only. ASAP7's R, L and SL cells of one name share their outline,
# pins and obstructions on every metal and differ only in the threshold
# layers, so the routes stand as they are and no cell moves; the stream
# draws the new flavours.
#
# VT_FROM names the database and its SPEF (flow/spb/extract.tcl), the route
# stage's by default.
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/spb/eco_common.tcl

# The SPEF is read before the SDC, which picks the ports' reference
# register by the mean clock arrival (/opt/signoff/sdc.tcl), and again after
# it, as sign-off's timing sessions do. With the SDC read first, the
# register was chosen on arrivals without wires: u_status/counters[128]_reg
# where sign-off's order chose u_shuffle/u_crossbar/out_data[25]_reg, and
# ls1_out_data[43] read 11.3 ps apart on top-vt-5's database.
read_db $out_dir/$::env(VT_FROM).odb
read_corners $out_dir/$::env(VT_FROM).spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
top_flow_timing
read_corners $out_dir/$::env(VT_FROM).spef
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
report_stage vt_eco_initial
set before [record_cells $block]

# The flavour of a master name, and the master of the same cell in another.
proc flavour_of { name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] } {
    return $flavour
  }
  return ""
}
proc flavour_master { master flavour } {
  set name [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] _ASAP7_75t_$flavour]
  return [[ord::get_db] findMaster $name]
}

# Swapped cells mark their nets for the global router, whose callback
# crashed (signal 11 in GlobalRouter::addDirtyNet) until the incremental
# mode was started; nothing is routed again.
global_route -start_incremental

# CLOCK TRUNK
# The clock tree stage delays the top's register tree against the partition
# branch by the middle of the view's earliest and latest clock tree path
# (307.3 ps at SS on release-5's early view), while the partitions'
# registers sit at their mean of 260.8 ps behind the pin. Flat timing then
# found the top's registers 46.6 ps later than the partitions' at SS, the
# staging registers up to 80.5 ps from the mean (bound 55.6 ps) and inputs
# 3.4 ps short of hold. The trunk of the register tree takes the SL
# flavour, which moved the top's mean by 40 ps at SS and 13 ps at FF in
# flat timing: each register's clock path above its leaf buffer and that
# buffer's parent, up to the delay chain. The leaves and parents (696 cells
# for 10.7 ps) stay, and so does the chain, which also sets the AXI clock's
# branch against the core's (swapped, it took flat FF hold at
# u_axi/axi_rdata[3]_reg to -4.4 ps).
set trunk {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] is_memory] } {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    continue
  }
  set level 0
  foreach point [lrange [$path pins] 1 end] {
    if { [$point is_top_level_port] || [get_property $point direction] ne "output" } {
      continue
    }
    set cell [get_cells -of_objects $point]
    set name [get_full_name $cell]
    if { [string match clk_delay_buffer_* $name] } {
      break
    }
    incr level
    if { $level >= 3 } {
      dict set trunk $name [sta::sta_to_db_inst $cell]
    }
  }
}
set trunk_swaps 0
dict for {name inst} $trunk {
  set master [$inst getMaster]
  if { [flavour_of [$master getName]] in {R L} } {
    $inst swapMaster [flavour_master $master SL]
    incr trunk_swaps
  }
}
utl::info FLW 674 "Clock trunk: $trunk_swaps of [dict size $trunk] cells take the SL flavour."

# SETUP
# The cells of the worst setup path's data part take the next faster
# flavour, R to L to SL, a round at a time, until it meets the stage's
# margin. repair_timing -sequence vt_swap met setup with 3 swaps in the
# flow's view, but took the routes off the 9 nets of the cells that it
# swapped, which sign-off then found without parasitics (top-vt-1);
# swapMaster alone keeps them.
set faster {R L L SL}
set setup_swaps 0
for { set round 0 } { $round < 30 } { incr round } {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  if { $path eq "" || [get_property $path slack] >= $setup_margin } {
    break
  }
  set swapped 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    set flavour [flavour_of [$master getName]]
    if { ![dict exists $faster $flavour] } {
      continue
    }
    $inst swapMaster [flavour_master $master [dict get $faster $flavour]]
    incr swapped
  }
  utl::info FLW 627 "Setup round $round: [format %.1f [get_property $path slack]] ps to [get_full_name [get_property $path endpoint]], $swapped cells take a faster flavour."
  incr setup_swaps $swapped
  if { $swapped == 0 } {
    break
  }
}

# OUTPUT PORT BUDGETS
# Sign-off times the top on its partitions' views, where the ports'
# reference register is the top's register nearest the mean clock arrival
# of the top's own registers (/opt/signoff/sdc.tcl). Flat timing counts the
# partitions' registers too, and on release-4 at SS its reference
# (u_part2/.../gen_beat[0].value[58]_reg, 501.6 ps) came 15.3 ps before the
# top's (u_shuffle/u_staging/buffer_data[3018]_reg, 516.9 ps): an output
# port's budget ends that much earlier there, and op_rel1_valid read
# +14.5 ps at sign-off and -0.8 ps in flat timing. Inputs gain as much in
# setup there, and their hold is judged in the hold stage. Paths to output
# ports take the faster flavours, as above, until they meet 20 ps: the
# 15.3 ps and the stage's setup margin.
set port_setup_target [expr { 15.3 + $setup_margin }]
set port_swaps 0
for { set round 0 } { $round < 30 } { incr round } {
  set path [lindex [find_timing_paths -to [all_outputs] -path_delay max -sort_by_slack -group_path_count 1] 0]
  if { $path eq "" || [get_property $path slack] >= $port_setup_target } {
    break
  }
  set swapped 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    set flavour [flavour_of [$master getName]]
    if { ![dict exists $faster $flavour] } {
      continue
    }
    $inst swapMaster [flavour_master $master [dict get $faster $flavour]]
    incr swapped
  }
  utl::info FLW 691 "Output port round $round: [format %.1f [get_property $path slack]] ps to [get_full_name [get_property $path endpoint]], $swapped cells take a faster flavour."
  incr port_swaps $swapped
  if { $swapped == 0 } {
    break
  }
}

# SLEW
# The driver of each pin over the slew limit at SS less the repair's margin
# takes the next faster flavour, R to L to SL, for at most three rounds.
set slew_limit [expr { 320.0 * (1.0 - $slew_margin / 100.0) }]
proc slew_drivers { limit } {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew ne "" && $slew > $limit } {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      dict set drivers [$inst getName] $inst
    }
  }
  return $drivers
}
for { set round 0 } { $round < 3 } { incr round } {
  set swapped 0
  dict for {name inst} [slew_drivers $slew_limit] {
    set master [$inst getMaster]
    set flavour [flavour_of [$master getName]]
    if { $flavour eq "" || $flavour eq "SL" } {
      continue
    }
    set next [dict get {R L L SL} $flavour]
    set faster [flavour_master $master $next]
    if { $faster ne "NULL" } {
      $inst swapMaster $faster
      incr swapped
    }
  }
  utl::info FLW 621 "Slew round $round: $swapped drivers take a faster flavour."
  if { $swapped == 0 } {
    break
  }
}

# HOLD
# Nothing after the route adds a buffer, so the cells of each functional
# hold path under the target take the next slower flavour, SL to L to R,
# where their own setup slack stays 50 ps above the margin. Hold from
# core_clk into axi_clk is left to the hold stage, since with both corners
# loaded axi_clk takes the slow corner's latency at the fast one too. Setup
# is judged from the worst path, as in flow/common/vt_eco.tcl.
set hold_target 5
set slower {SL L L R}
set setup_floor [expr { $setup_margin + 50.0 }]
proc worst_setup { } {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  if { $path eq "" } {
    utl::error FLW 671 "No setup path to judge."
  }
  return [get_property $path slack]
}
set setup_before_hold [worst_setup]
set hold_swaps 0
for { set round 0 } { $round < 6 } { incr round } {
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_target]
  set candidates {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin] } {
        continue
      }
      dict set candidates [get_full_name $pin] $pin
    }
  }
  set swapped 0
  dict for {name pin} $candidates {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    set flavour [flavour_of [$master getName]]
    set setup [get_property $pin slack_max]
    if { [$master isBlock] || ![dict exists $slower $flavour] || ($setup ne "" && $setup < $setup_floor) } {
      continue
    }
    $inst swapMaster [flavour_master $master [dict get $slower $flavour]]
    incr swapped
  }
  utl::info FLW 672 "Hold round $round: [llength $paths] endpoints under $hold_target ps, $swapped cells take a slower flavour."
  incr hold_swaps $swapped
  if { $swapped == 0 } {
    break
  }
}
set setup_after_hold [worst_setup]
if { $setup_after_hold < $setup_margin && $setup_after_hold < $setup_before_hold } {
  utl::error FLW 673 "The hold swaps took setup to [format %.1f $setup_after_hold] ps, from [format %.1f $setup_before_hold] ps."
}

# CHECK
# No cell added, removed or moved; flavours alone change (flow/spb/eco_common.tcl).
check_flavour_only $block $before

report_stage vt_eco
write_db $out_dir/vt_eco.odb.tmp
