# The partition's metal-free ECO on its routed database: cells change
# threshold flavour only, as in the top's (flow/spb/vt_eco.tcl). ASAP7's R,
# L and SL cells of one name share their outline, pins and obstructions on
# every metal and differ only in the threshold layers, so the routes stand
# as they are, no cell moves, and the finish stage fills and extracts the
# result.
#
# Timing reads the routed database's SPEF from a session of its own
# (flow/spb/extract.tcl), one read for each corner, so that the router's
# patches stay in the database that this stage writes.
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
# record_cells and check_flavour_only, which the top's ECO sessions share.
source flow/spb/eco_common.tcl

# The SPEF is read before the SDC, which picks the ports' reference
# register by the mean clock arrival (/opt/signoff/sdc.tcl), and again after
# it, as sign-off's timing sessions do. With the SDC read first, the
# register was chosen on arrivals without wires, 24 ps earlier than
# sign-off's at SS, and ls_out_data[24] read -23.7 ps where sign-off read
# +0.3 ps (part-route-4). The second read brings the SDC's loads into the
# timer's models of the nets.
read_db $out_dir/routed.odb
read_corners $out_dir/routed.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
read_corners $out_dir/routed.spef
set_dont_use $dont_use_cells
set block [ord::get_db_block]
report_stage vt_eco_initial
set before [record_cells $block]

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
# The worst hold slack over every loaded corner, in ps.
proc worst_hold { } {
  set slack [sta::worst_slack -min]
  if { ![string is double -strict $slack] } {
    utl::error FLW 661 "No hold slack to judge ($slack)."
  }
  return $slack
}
set hold_before [worst_hold]

# SETUP
# The cells of the worst setup path's data part take the next faster
# flavour, R to L to SL, a round at a time, until the path meets the stage's
# margin. A faster cell also shortens the hold paths through it, so a cell
# whose output has less than twice the hold margin of hold slack keeps its
# flavour.
# Swapped cells mark their nets for the global router, whose callback
# crashed (signal 11 in GlobalRouter::addDirtyNet) until the incremental
# mode was started (flow/spb/vt_eco.tcl); nothing is routed again.
global_route -start_incremental
set faster {R L L SL}
set hold_floor [expr { 2.0 * $hold_margin }]
set setup_swaps 0
set hold_kept 0
for { set round 0 } { $round < 30 } { incr round } {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  if { $path eq "" || [get_property $path slack] >= $eco_setup_margin } {
    break
  }
  # The hold slack read below times the design again and frees the path
  # (a later read of it stopped OpenROAD with signal 11), so its slack,
  # endpoint and pins are read first.
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set swapped 0
  foreach pin [[$path path] pins] {
    if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    set flavour [flavour_of [$master getName]]
    if { ![dict exists $faster $flavour] } {
      continue
    }
    set hold [get_property $pin slack_min]
    if { $hold ne "" && $hold < $hold_floor } {
      incr hold_kept
      continue
    }
    $inst swapMaster [flavour_master $master [dict get $faster $flavour]]
    incr swapped
  }
  utl::info FLW 662 "Setup round $round: [format %.1f $slack] ps to $endpoint, $swapped cells take a faster flavour."
  incr setup_swaps $swapped
  if { $swapped == 0 } {
    break
  }
}
utl::info FLW 663 "$setup_swaps setup swaps; $hold_kept cells kept their flavour for hold."

# SLEW
# The driver of each pin over the slew limit at SS less the repair's margin
# takes the next faster flavour, R to L to SL, for at most three rounds.
set slew_limit [expr { 320.0 * (1.0 - $eco_slew_margin / 100.0) }]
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
    set next [flavour_master $master [dict get $faster $flavour]]
    if { $next ne "NULL" } {
      $inst swapMaster $next
      incr swapped
    }
  }
  utl::info FLW 664 "Slew round $round: $swapped drivers take a faster flavour."
  if { $swapped == 0 } {
    break
  }
}

# HOLD
# Nothing after global route adds a hold buffer, and routed hold read up to
# 7.8 ps below the global route's estimate on register pins and 14.4 ps on
# SRAM pins (part-route-5). The cells of each hold path under the target take
# the next slower flavour, SL to L to R, where their setup slack allows. One
# swap from L to R adds about 24 ps to an SDFHx1's clock to output at SS, and
# a round may swap two cells of one setup path.
set slower {SL L L R}
set setup_floor [expr { $eco_setup_margin + 50.0 }]
# After pin slacks are read and cells swapped, sta::worst_slack -max read
# -855.5 ps where the paths themselves read +2.5 ps (part-route-5), so setup
# is judged from the worst path.
proc worst_setup { } {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  return [get_property $path slack]
}
set setup_before_hold [worst_setup]
set hold_swaps 0
for { set round 0 } { $round < 6 } { incr round } {
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_hold_target]
  if { [llength $paths] == 0 } {
    break
  }
  # Pins are collected before any slack is read, which times the design
  # again and frees the paths (see SETUP).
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
    if { ![dict exists $slower $flavour] || ($setup ne "" && $setup < $setup_floor) } {
      continue
    }
    $inst swapMaster [flavour_master $master [dict get $slower $flavour]]
    incr swapped
  }
  utl::info FLW 667 "Hold round $round: [llength $paths] endpoints under $eco_hold_target ps, $swapped cells take a slower flavour."
  incr hold_swaps $swapped
  if { $swapped == 0 } {
    break
  }
}
set setup_after_hold [worst_setup]
if { $setup_after_hold < $eco_setup_margin && $setup_after_hold < $setup_before_hold } {
  utl::error FLW 668 "The hold swaps took setup to [format %.1f $setup_after_hold] ps, from [format %.1f $setup_before_hold] ps."
}

# CHECKS
# No cell added, removed or moved; flavours alone change. Hold may not end
# below both its target and where it began.
check_flavour_only $block $before
set hold_after [worst_hold]
utl::info FLW 665 "Hold [format %.1f $hold_before] ps before the swaps, [format %.1f $hold_after] ps after."
if { $hold_after < $eco_hold_target && $hold_after < $hold_before } {
  utl::error FLW 666 "The swaps took hold to [format %.1f $hold_after] ps, from [format %.1f $hold_before] ps."
}

report_stage vt_eco
write_db $out_dir/vt_eco.odb.tmp
