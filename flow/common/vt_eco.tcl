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
  if { $path eq "" || [get_property $path slack] >= $setup_margin } {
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

# CHECKS
# No cell added, removed or moved; flavours alone change. Hold may not end
# below both its margin and where it began.
check_flavour_only $block $before
set hold_after [worst_hold]
utl::info FLW 665 "Hold [format %.1f $hold_before] ps before the swaps, [format %.1f $hold_after] ps after."
if { $hold_after < $hold_margin && $hold_after < $hold_before } {
  utl::error FLW 666 "The swaps took hold to [format %.1f $hold_after] ps, from [format %.1f $hold_before] ps."
}

report_stage vt_eco
write_db $out_dir/vt_eco.odb.tmp
