# LONG INPUT PORT NETS
# The top's rows lie in the spine alone (flow/spb/floorplan.tcl), and the
# placer puts an input port's buffer anywhere on the straight line between
# the pin and its load, where the wirelength is the same. u_part1's
# load-store input buffers sat beside u_part1's pins in the south, so that
# each north pin drove the whole run down the spine, about 175 um: on
# top-drt-6's routed extraction ls1_in_tag[5] reached 444.8 ps at its
# buffer input261/A (5.52 kOhm and 36.1 fF of wire), and sign-off's slew
# check failed at 24 such pins (top-vt-8). repair_design on placement
# estimates reads these straight spine runs low, and buffers nothing there. A stronger driver at the pin does not help
# much: with a BUFx24 there instead of the BUFx4 that the SDC names,
# input261/A still read 382.3 ps on that extraction. The wire has to be cut.
#
# Each input port whose slowest load is over the target on the global
# route's parasitics is picked first (long_input_ports), and its buffer
# then moves to the middle of its run (buffer_long_inputs), so that the
# port and the buffer each drive about half of it.
# long_input_ports TARGET_PS: {port slew} for each input port on a signal
# net whose slowest load is over the target on the timer's parasitics.
proc long_input_ports { target } {
  set block [ord::get_db_block]
  set picks {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
    if { $worst > $target } {
      lappend picks [list [$bterm getName] $worst]
    }
  }
  return $picks
}

# The rows' extent in DBU: {x_low y_low x_high y_high}, and the top row's y.
proc row_extent { block } {
  set x0 ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x0 eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box yMin]] x0 y0 x1 y1 top
    }
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    set top [expr { max($top, [$box yMin]) }]
  }
  if { $x0 eq "" } {
    utl::error FLW 620 "The block has no rows."
  }
  return [list $x0 $y0 $x1 $y1 $top]
}

# The centre of a net's input pins, in DBU.
proc load_centre { net } {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        utl::error FLW 621 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place."
      }
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 622 "Net [$net getName] has no load."
  }
  return [list [expr { round($sx / $count) }] [expr { round($sy / $count) }]]
}

# A buffer driving every load of NET, at X Y; returns it.
proc split_net { block master name net x y } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Whether the point X Y (DBU) lies clear of every macro by MARGIN (DBU).
proc clear_of_macros { boxes x y margin } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin } {
      return 0
    }
  }
  return 1
}

# buffer_long_inputs PICKS CELL MARGIN_UM: see above. Each port's run is
# taken as the straight wire from its pin to the spine's top row and on to
# its far loads; its buffer goes to the point of that run nearest half its
# length that lies MARGIN_UM clear of every macro, since the constant
# banks stand on the spine's west side between 120.5 and 208.6 um and the
# legalizer moved a buffer placed beside them 35 um east (a probe of
# top-drt-6's route). A port's buffer moves there; a port with more than
# one load, or whose load is not a buffer, gets a new buffer there instead.
# Returns the number of buffers moved or added.
proc buffer_long_inputs { picks buffer_cell margin } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [buffer_master $buffer_cell]
  if { $margin < 0 } {
    utl::error FLW 623 "The macro margin must not be negative, not $margin."
  }
  lassign [row_extent $block] row_x0 row_y0 row_x1 row_y1 row_top
  set width [$master getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    # The SRAMs; the partitions lie beyond the rows in any case.
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "spb_part" } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set clearance [expr { round($margin * $dbu) }]
  set step [expr { round(0.5 * $dbu) }]
  set moved 0
  set added 0
  foreach pick $picks {
    lassign $pick name slew
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      utl::error FLW 624 "No port $name."
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { $loads == {} } {
      utl::error FLW 622 "Port $name drives no load."
    }
    set first [lindex $loads 0]
    set driver ""
    if { [llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]] } {
      set driver [$first getInst]
      set far [[$driver findITerm Y] getNet]
      if { $far eq "NULL" } {
        utl::error FLW 626 "[$driver getName] drives no net."
      }
    } else {
      set far $net
    }
    lassign [load_centre $far] lx ly
    # The run: the pin, the spine's top row at the pin's x within the rows,
    # and the loads' centre.
    set nx [expr { max($row_x0, min($px, $row_x1 - $width)) }]
    set ny $row_top
    set lx [expr { max($row_x0, min($lx, $row_x1 - $width)) }]
    set first_leg [expr { abs($nx - $px) + abs($ny - $py) }]
    set second_leg [expr { abs($lx - $nx) + abs($ly - $ny) }]
    set half [expr { ($first_leg + $second_leg) / 2.0 }]
    set best ""
    set best_gap 0
    for { set d 0 } { $d <= $second_leg } { incr d $step } {
      set f [expr { $second_leg > 0 ? double($d) / $second_leg : 0.0 }]
      set x [expr { round($nx + $f * ($lx - $nx)) }]
      set y [expr { round($ny + $f * ($ly - $ny)) }]
      if { $y < $row_y0 || $y > $row_top || ![clear_of_macros $boxes $x $y $clearance] } {
        continue
      }
      set gap [expr { abs($first_leg + $d - $half) }]
      if { $best eq "" || $gap < $best_gap } {
        set best [list $x $y]
        set best_gap $gap
      }
    }
    if { $best eq "" } {
      utl::error FLW 630 "No place clear of the macros on the run of port $name."
    }
    lassign $best x y
    if { $driver ne "" } {
      set cell [[$driver getMaster] getName]
      if { [string match BUFx2_* $cell] } {
        regsub {^BUFx2_} $cell BUFx4_ cell
        set stronger [[ord::get_db] findMaster $cell]
        if { $stronger eq "NULL" } {
          utl::error FLW 625 "No master $cell."
        }
        $driver swapMaster $stronger
      }
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr moved
    } else {
      set driver [split_net $block $master port_in_buf$added $net $x $y]
      incr added
    }
    utl::info FLW 627 [format "%s (%.1f ps): %s at %.1f %.1f um, %.1f um from the pin on a run of %.1f um." \
      $name $slew [$driver getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
      [expr { ($first_leg + abs($x - $nx) + abs($y - $ny)) / double($dbu) }] [expr { ($first_leg + $second_leg) / double($dbu) }]]
  }
  utl::info FLW 628 "[llength $picks] long input ports: $moved port buffers moved and $added buffers of $buffer_cell added on their runs."
  return [expr { $moved + $added }]
}
