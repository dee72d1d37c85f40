source flow/common/asap7.tcl
source flow/spb/setup.tcl
set odb [expr { [info exists ::env(ODB)] ? $::env(ODB) : "build/spb/placed.odb" }]
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict { name pass detail } {
  global failures
  if { $pass } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um { value } {
  global dbu
  return [format %.2f [expr { double($value) / $dbu }]]
}

# OUTLINE
# A 4:3 rectangle with the long edge north. The height is a whole number of
# rows, so it may miss three quarters of the width by up to half a row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set miss [expr { abs([$die dy] - 0.75 * [$die dx]) }]
verdict outline [expr { $miss <= $row_height / 2.0 && [$die dx] > [$die dy] }] \
  [format "%s x %s um, width over height %.4f, height %s um off 3/4 of the width, half a row %s um" \
     [um [$die dx]] [um [$die dy]] [expr { double([$die dx]) / [$die dy] }] [um $miss] [um [expr { $row_height / 2.0 }]]]

# PARTITIONS
# u_part0 north-west and u_part1 south-west in R0, u_part3 north-east and
# u_part2 south-east mirrored.
set planned {u_part0 {west north R0} u_part1 {west south R0} u_part2 {east south MY} u_part3 {east north MY}}
set boxes {}
set placed 1
foreach {name plan} $planned {
  lassign $plan column row orientation
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    verdict partition_$name 0 "not found"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name $box
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set side [expr { $centre_x < [$die dx] / 2 ? "west" : "east" }]
  set level [expr { $centre_y < [$die dy] / 2 ? "south" : "north" }]
  verdict partition_$name [expr { $side == $column && $level == $row && [$inst getOrient] == $orientation }] \
    "$side $level [$inst getOrient], plan $column $row $orientation"
}

# CHANNELS
# The plain channels are the gaps between the north and south partition of
# each column and between a partition and the die edge. They hold only wires
# and buffers, and each is at most the channel limit. The spine between the
# columns holds the top's logic and banks, so its width is reported only.
set limit [expr { round($channel_limit * $dbu) }]
set gaps [list \
  west_edge [expr { [[dict get $boxes u_part0] xMin] - [$die xMin] }] \
  east_edge [expr { [$die xMax] - [[dict get $boxes u_part3] xMax] }] \
  north_edge_west [expr { [$die yMax] - [[dict get $boxes u_part0] yMax] }] \
  north_edge_east [expr { [$die yMax] - [[dict get $boxes u_part3] yMax] }] \
  south_edge_west [expr { [[dict get $boxes u_part1] yMin] - [$die yMin] }] \
  south_edge_east [expr { [[dict get $boxes u_part2] yMin] - [$die yMin] }] \
  middle_west [expr { [[dict get $boxes u_part0] yMin] - [[dict get $boxes u_part1] yMax] }] \
  middle_east [expr { [[dict get $boxes u_part3] yMin] - [[dict get $boxes u_part2] yMax] }]]
foreach {name width} $gaps {
  verdict channel_$name [expr { $width >= 0 && $width <= $limit }] "[um $width] um, limit $channel_limit um"
}
foreach {name west east} {spine_north u_part0 u_part3 spine_south u_part1 u_part2} {
  set width [expr { [[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax] }]
  puts "INFO $name: [um $width] um from $west to $east, spine and no plain channel"
}

# CONSTANT BANKS
# Both in the spine's north half, between the partition columns.
set spine_west [[dict get $boxes u_part0] xMax]
set spine_east [[dict get $boxes u_part3] xMin]
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  verdict bank_[$inst getName] [expr { [$box xMin] >= $spine_west && [$box xMax] <= $spine_east &&
                                      ([$box yMin] + [$box yMax]) / 2 > [$die dy] / 2 }] \
    "x [um [$box xMin]] to [um [$box xMax]] um in the spine from [um $spine_west] to [um $spine_east] um, y [um [$box yMin]] to [um [$box yMax]] um"
}

# PINS
set positions {}
set sides {}
set layers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      dict set positions [$bterm getName] $x
      dict set layers [[$box getTechLayer] getName] 1
      if { [$box yMax] == [$die yMax] } {
        dict set sides [$bterm getName] north
      } elseif { [$box yMin] == [$die yMin] } {
        dict set sides [$bterm getName] south
      } else {
        dict set sides [$bterm getName] other
      }
    }
  }
}

set north_groups {ls0_ ls1_ ls2_ ls3_ op_ fill_ axi_}
proc group_of { name } {
  global north_groups
  foreach prefix $north_groups {
    if { [string match $prefix* $name] && $name != "axi_rst_n" } {
      return $prefix
    }
  }
  return ""
}

# North edge, west to east: ls0, ls1, ls2, ls3, op, fill, axi, each group
# apart from the next, with bit 0 westmost in every bus. South edge: clock,
# resets, scan and the divider phase.
set misplaced {}
set extent {}
dict for {name side} $sides {
  set group [group_of $name]
  set expected [expr { $group == "" ? "south" : "north" }]
  if { $side != $expected } {
    lappend misplaced "$name on $side"
  }
  if { $group != "" } {
    set x [dict get $positions $name]
    if { [dict exists $extent $group] } {
      lassign [dict get $extent $group] low high
      dict set extent $group [list [expr { min($low, $x) }] [expr { max($high, $x) }]]
    } else {
      dict set extent $group [list $x $x]
    }
  }
}
verdict pin_sides [expr { [llength $misplaced] == 0 }] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

set ordered 1
set previous ""
foreach group $north_groups {
  lassign [dict get $extent $group] low high
  if { $previous != "" && $low <= $previous } {
    set ordered 0
  }
  set previous $high
}
verdict north_order $ordered \
  "[join [lmap group $north_groups { format "%s %s-%s" $group {*}[lmap v [dict get $extent $group] { um $v }] }] {, }]"

set buses {}
dict for {name x} $positions {
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] && [dict get $sides $name] == "north" } {
    dict set buses $bus $bit $x
  }
}
set reversed {}
dict for {bus bits} $buses {
  set previous ""
  foreach bit [lsort -integer [dict keys $bits]] {
    set x [dict get $bits $bit]
    if { $previous != "" && $x <= $previous } {
      lappend reversed $bus
      break
    }
    set previous $x
  }
}
verdict bus_order [expr { [llength $reversed] == 0 }] \
  "[dict size $buses] north buses, bit 0 westmost in all but [llength $reversed] [lrange $reversed 0 4]"

# The north edge carries exactly these groups' ports, west to east, each group
# in name order with bit 0 westmost.
set expected {}
foreach group $north_groups {
  set members {}
  foreach name [dict keys $sides] {
    if { [group_of $name] == $group } {
      lappend members $name
    }
  }
  lappend expected {*}[lsort -dictionary $members]
}
set north_pins {}
dict for {name side} $sides {
  if { $side == "north" } {
    lappend north_pins [list $name [dict get $positions $name]]
  }
}
set actual [lmap pair [lsort -integer -index 1 $north_pins] { lindex $pair 0 }]
set mismatch ""
for { set i 0 } { $i < max([llength $expected], [llength $actual]) } { incr i } {
  if { [lindex $expected $i] != [lindex $actual $i] } {
    set mismatch "; pin $i from the west is [lindex $actual $i], expected [lindex $expected $i]"
    break
  }
}
verdict north_sequence [expr { $mismatch == "" }] \
  "[llength $actual] pins on the north edge, [llength $expected] expected$mismatch"

# PARTITION PINS
# Every partition's signal pins lie on its edge that faces the spine, the
# load-store pins at the north end and the shuffle pins in the middle third.
dict for {name box} $boxes {
  set inst [$block findInst $name]
  set facing [expr { [$box xMin] + [$box xMax] < [$die xMin] + [$die xMax] ? "east" : "west" }]
  set edge [expr { $facing == "east" ? [$box xMax] : [$box xMin] }]
  set off_edge 0
  set heights {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { ($facing == "east" && [$pin xMax] != $edge) || ($facing == "west" && [$pin xMin] != $edge) } {
      incr off_edge
    }
    dict set heights [[$iterm getMTerm] getName] [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  }
  set load_store [dict values [dict filter $heights key ls_*]]
  set others [dict values [dict filter $heights script { pin y } { expr { ![string match ls_* $pin] } }]]
  set shuffle [dict values [dict filter $heights key shf_*]]
  set load_store_low [tcl::mathfunc::min {*}$load_store]
  set others_high [tcl::mathfunc::max {*}$others]
  set middle [expr { ([tcl::mathfunc::min {*}$shuffle] + [tcl::mathfunc::max {*}$shuffle]) / 2.0 }]
  set centred [expr { abs($middle - ([$box yMin] + [$box yMax]) / 2.0) < [$box getDY] / 6.0 }]
  verdict partition_pins_$name [expr { $off_edge == 0 && $load_store_low > $others_high && $centred }] \
    "[dict size $heights] pins, $off_edge off the $facing edge, load-store from [um [expr { $load_store_low - [$box yMin] }]] um\
     and the rest below [um [expr { $others_high - [$box yMin] }]] um up the edge,\
     shuffle centred at [um [expr { round($middle - [$box yMin]) }]] um of [um [$box getDY]] um"
}

# LAYERS
# Signals on M1 to M7 in the flow's settings and at the pins, supply up to M9
# with its pins on M9.
set top_signal [lindex $signal_layers end]
set pin_top 0
foreach name [dict keys $layers] {
  set pin_top [expr { max($pin_top, [[[ord::get_db_tech] findLayer $name] getRoutingLevel]) }]
}
verdict signal_layers [expr { $top_signal == "M7" && [lindex $clock_layers end] == "M7" && $pin_top <= 7 }] \
  "flow signal layers $signal_layers, clock layers $clock_layers, pins on [lsort [dict keys $layers]]"
set highest_supply 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] } {
        set highest_supply [expr { max($highest_supply, [[$box getTechLayer] getRoutingLevel]) }]
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict supply_layers [expr { $highest_supply == 9 && [dict keys $supply_pins] == "M9" }] \
  "supply wires up to M$highest_supply, supply pins on [dict keys $supply_pins]"

if { $failures > 0 } {
  puts "FLOOR PLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOOR PLAN CHECK PASS"
