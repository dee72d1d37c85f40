# PARTITION OUTPUT BUFFERS
# A partition's output pin drives the top through the arc of its timing view,
# whose pin capacitance (up to about 28 fF, the partition's own wire to the
# pin) counts into every load. repair_design leaves nets driven by a block
# pin as they are, and the shuffle's partition outputs, each on twelve
# staging registers, reached 330 ps of slew at SS against the 320 ps limit
# (top-grt-12). Each partition output net whose slowest load is over the
# target gets one buffer at the pin, which then drives every load.
#
# buffer_partition_outputs TARGET_PS CELL returns the number of buffers.
proc buffer_partition_outputs { target buffer_cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if { $master == "NULL" } {
    utl::error FLW 610 "No master $buffer_cell."
  }
  set picks {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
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
      set loads 0
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          incr loads
          set slew [get_property [get_pins [$load getName]] slew_max]
          if { $slew > $worst } {
            set worst $slew
          }
        }
      }
      if { $loads > 0 && $worst > $target } {
        lassign [$iterm getAvgXY] found x y
        lappend picks [list $net $x $y]
      }
    }
  }
  # The buffer is made in the database, whose changes the timer follows;
  # insert_buffer stopped in the legalizer's setup on this database.
  set count 0
  foreach pick $picks {
    lassign $pick net x y
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
      }
    }
    set buffer [odb::dbInst_create $block $master part_out_buf$count]
    set out [odb::dbNet_create $block part_out_net$count]
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 611 "$count partition output nets buffered with $buffer_cell."
  return $count
}
