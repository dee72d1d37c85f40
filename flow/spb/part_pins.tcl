# PARTITION PIN BUFFERS
# The top times its partitions on their Liberty views, and two of its slews
# read lower there than in the flat run of both levels (flat-5):
# - An output pin drives the top through the view's arc, whose pin
#   capacitance (up to about 28 fF, the partition's own wire to the pin)
#   counts into every load. repair_design leaves nets driven by a block pin
#   as they are, and the shuffle's partition outputs, each on twelve staging
#   registers, reached 336 ps of slew at SS on the view (top-vt-3) and up to
#   420 ps in the flat run, with 29 of the partitions' own output buffers
#   over the limit.
# - The view's input pins carry no slew limit, so the top's repair leaves a
#   slow net at a partition input as it is. The op broadcast nets (op_valid,
#   op_const), each on all four partitions, reached 596 ps at u_part1's
#   input buffer in the flat run (input142/A), with the partition's wire from
#   its pin beyond the top's.
# Each such pin gets one buffer of its own beside it: an output pin's buffer
# drives every load of its net, an input pin's buffer drives that pin alone,
# and the net before it is then a top net with Liberty loads, which
# repair_design judges.
#
# The SRAMs' pins keep their own limits and are left to repair_design. The
# buffers are made in the database, whose changes the timer follows;
# insert_buffer stopped in the legalizer's setup on this database.
proc pin_buffer { block master name net loads x y } {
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
}

proc buffer_master { buffer_cell } {
  set master [[ord::get_db] findMaster $buffer_cell]
  if { $master == "NULL" } {
    utl::error FLW 610 "No master $buffer_cell."
  }
  return $master
}

# buffer_partition_outputs TARGET_PS CELL ?PREFIX?: each partition output
# net whose slowest load is over the target gets a buffer at the pin, named
# PREFIX and a number. Returns the number of buffers.
proc buffer_partition_outputs { target buffer_cell { prefix part_out_buf } } {
  set block [ord::get_db_block]
  set master [buffer_master $buffer_cell]
  set picks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "spb_part" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set worst 0.0
      set loads {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          lappend loads $load
          set slew [get_property [get_pins [$load getName]] slew_max]
          if { $slew > $worst } {
            set worst $slew
          }
        }
      }
      if { $loads != {} && $worst > $target } {
        lassign [$iterm getAvgXY] found x y
        lappend picks [list $net $loads $x $y]
      }
    }
  }
  set count 0
  foreach pick $picks {
    lassign $pick net loads x y
    pin_buffer $block $master $prefix$count $net $loads $x $y
    incr count
  }
  utl::info FLW 611 "$count partition output nets buffered with $buffer_cell ($prefix)."
  return $count
}

# buffer_partition_inputs TARGET_PS CELL ?PREFIX?: each partition input pin
# on a signal net whose slew at the pin is over the target gets a buffer
# beside it, named PREFIX and a number. Clock pins are the clock tree's.
# Returns the number of buffers.
proc buffer_partition_inputs { target buffer_cell { prefix part_in_buf } } {
  set block [ord::get_db_block]
  set master [buffer_master $buffer_cell]
  set picks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "spb_part" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK" } {
        continue
      }
      set pin [get_pins [$iterm getName]]
      if { [get_property $pin clocks] != {} } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $target } {
        lassign [$iterm getAvgXY] found x y
        lappend picks [list $net $iterm $x $y]
      }
    }
  }
  set count 0
  foreach pick $picks {
    lassign $pick net iterm x y
    pin_buffer $block $master $prefix$count $net [list $iterm] $x $y
    incr count
  }
  utl::info FLW 612 "$count partition input pins buffered with $buffer_cell ($prefix)."
  return $count
}
