# The top's metal-free ECO, second session: hold in shift mode, with the
# shift SDC that sign-off reads. In shift mode every input counts from
# core_clk's mean arrival, and the AXI4-Lite registers behind the divider's
# and their own clock gates take their clock later than that mean (u_axi's
# ar_word 604 ps at SS against a reference of 449.5 ps, top-drt-4), so
# axi_araddr missed hold there by 38.1 ps. Cells cannot be added without a
# new detailed route (flow/spb/vt_eco.tcl), so the capture clock comes
# earlier instead: the clock buffers and gates on the failing endpoint's
# clock path below the point it shares with the ports' reference register
# take a faster flavour, the one nearest the register first.
#
# scan_en is left free, since OpenSTA passes no clock through a gate whose
# test enable is held at 1.
#
# The session times FF alone, as sign-off times one corner a session: the
# SDC picks the ports' reference register by the mean clock arrival at the
# corners loaded (/opt/signoff/sdc.tcl), and with SS and FF both loaded
# the stage ended with u_axi/aw_word[7]_reg/D at 3 ps or more where
# sign-off read -0.09 ps at FF (release-3). Shift-mode hold at SS is not
# timed here; the swaps make capture clocks earlier, which gives hold slack
# at both corners.
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/spb/eco_common.tcl

# The SPEF is read before the SDC and again after it, so that the ports'
# reference register is chosen on the routed arrivals, as in sign-off
# (flow/spb/vt_eco.tcl).
read_db $out_dir/vt_eco.odb
read_corners $out_dir/$::env(VT_FROM).spef
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
read_corners $out_dir/$::env(VT_FROM).spef
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
report_stage vt_eco_shift_initial
set before [record_cells $block]
# Swapped cells mark their nets for the global router, whose callback needs
# the incremental mode (flow/spb/vt_eco.tcl); nothing is routed again.
global_route -start_incremental

proc flavour_of { name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] } {
    return $flavour
  }
  return ""
}

# The clock cells from a register's clock pin up to the clock port, nearest
# first: buffers and inverters through their input, clock gates through
# their clock pin.
proc clock_cells { clock_pin } {
  set cells {}
  set pin $clock_pin
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    lappend cells [get_full_name $cell]
    if { [string match ICG* $master] } {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif { [string match BUF* $master] || [string match INV* $master] || [string match HB* $master] } {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    } else {
      utl::error FLW 631 "No way through $master ([get_full_name $cell]) on the clock path of [get_full_name $clock_pin]."
    }
  }
  return $cells
}

# The ports' reference register, as the SDC chose it (/opt/signoff/sdc.tcl).
set references [array names ::clock_arrival::chosen core_clk,*]
if { [llength $references] != 1 } {
  utl::error FLW 632 "Expected one reference register for core_clk, found [llength $references]."
}
set reference_cells [clock_cells $::clock_arrival::chosen([lindex $references 0])]
utl::info FLW 633 "Reference [lindex [split [lindex $references 0] ,] 1], [llength $reference_cells] clock cells above it."
# Nor does a cell above a partition's clock pin change: the top's tree is
# balanced to those pins and the registers behind them.
foreach part [get_cells -filter "ref_name == spb_part" *] {
  lappend reference_cells {*}[clock_cells [get_pins [get_full_name $part]/core_clk]]
}
set reference_cells [lsort -unique $reference_cells]
utl::info FLW 642 "[llength $reference_cells] clock cells above the reference register and the partitions' clock pins stay as they are."

# The registers that a clock cell clocks, through buffers, inverters and
# gates.
proc registers_below { cell } {
  set count 0
  set pending [list $cell]
  while { [llength $pending] } {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set out [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      set master [get_property $load ref_name]
      if { [get_property $pin is_register_clock] } {
        incr count
      } elseif { [regexp {^(BUF|INV|HB|ICG)} $master] && [get_property $pin lib_pin_name] in {A CLK} } {
        lappend pending $load
      }
    }
  }
  return $count
}
# Nor does a cell that clocks more than a tenth of the top's registers: it
# moves the mean that every port budget counts from. A first version sped up
# clkbuf_1_1_0_core_clk, a level-1 buffer of the top's register tree, for a
# flow miss of 0.6 ps; the top's mean insertion went from 482.2 to 474.3 ps,
# and flat timing found a port register 56.8 ps from the mean, against a
# bound of 55.6 ps (flat-3).
set top_registers [llength [all_registers -clock_pins]]
set register_limit [expr { $top_registers / 10 }]

# The target is the metal-free ECO's hold target (flow/spb/vt_eco.tcl).
# With both corners loaded, on top-eco-7's route, the flow read +1.8 ps at
# FF where sign-off read -0.3 ps (axi_araddr[9] to u_axi/ar_word[7]_reg/D),
# and on release-3's 3 ps or more where sign-off read -0.09 ps; FF is now
# timed alone, as in sign-off.
set hold_target 5.0
set swaps 0
set faster {R L L SL}
for { set round 0 } { $round < 40 } { incr round } {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  if { $path eq "" } {
    break
  }
  set slack [get_property $path slack]
  if { $slack >= $hold_target } {
    break
  }
  set endpoint [get_property $path endpoint]
  set clock_pin ""
  if { ![$endpoint is_top_level_port] } {
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      if { [get_property $pin is_register_clock] } {
        set clock_pin $pin
      }
    }
  }
  if { $clock_pin eq "" } {
    utl::warn FLW 641 "[get_full_name $endpoint]: slack [format %.1f $slack] ps at a pin with no register clock."
    break
  }
  set chosen ""
  foreach name [clock_cells $clock_pin] {
    if { $name in $reference_cells } {
      break
    }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [sta::sta_to_db_inst [get_cells $name]]
    }
    set flavour [flavour_of [[$inst getMaster] getName]]
    if { [dict exists $faster $flavour] } {
      set below [registers_below [get_cells $name]]
      if { $below > $register_limit } {
        utl::info FLW 643 "[get_full_name $endpoint]: $name clocks $below registers, over $register_limit, and stays."
        break
      }
      set chosen $inst
      break
    }
  }
  if { $chosen eq "" } {
    utl::warn FLW 634 "[get_full_name $endpoint]: slack [format %.1f $slack] ps, and no clock cell below the reference is left to speed up."
    break
  }
  set master [$chosen getMaster]
  set name [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] _ASAP7_75t_[dict get $faster [flavour_of [$master getName]]]]
  utl::info FLW 635 "[get_full_name $endpoint] at [format %.1f $slack] ps: [$chosen getName] from [$master getName] to $name."
  $chosen swapMaster [[ord::get_db] findMaster $name]
  incr swaps
}
utl::info FLW 636 "$swaps clock cells take a faster flavour."

# CHECK
# No cell added, removed or moved; flavours alone change (flow/spb/eco_common.tcl).
check_flavour_only $block $before

report_stage vt_eco_shift
write_db $out_dir/vt_eco_shift.odb.tmp
