# Port names for the patterns in $patterns, in their order, each group sorted
# so that bit 0 comes first.
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spreads the ports in $names, in their order, evenly from $from to $to (um
# along the edge) and alternating between $layers. Each pin goes to the free
# track of its layer nearest its share of the edge, with an empty track on
# either side, clear of the supply straps on that layer, and beyond the pin
# before it, so that buses keep their bit order.
proc place_edge_pins { names edge from to layers } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set across [expr { $edge in {east west} }]

  set tracks {}
  set blocked {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set coordinates [lsort -integer [expr { $across ? [$grid getGridY] : [$grid getGridX] }]]
    dict set tracks $name $coordinates
    set half [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
    set straps [strap_intervals $block $layer $edge]
    set index 0
    foreach c $coordinates {
      foreach strap $straps {
        lassign $strap low high
        if { $c > $low - $half && $c < $high + $half } {
          dict set blocked $name $index 1
          break
        }
      }
      incr index
    }
  }

  set count [llength $names]
  set step [expr { double($to - $from) / $count }]
  set length [expr { round(0.5 * $dbu) }]
  set direction [expr { $to > $from ? 1 : -1 }]
  set last [expr { $direction > 0 ? -1 : 1 << 40 }]
  for { set i 0 } { $i < $count } { incr i } {
    set name [lindex $names $i]
    set layer_name [lindex $layers [expr { $i % [llength $layers] }]]
    set layer [$tech findLayer $layer_name]
    set coordinates [dict get $tracks $layer_name]
    set ideal [expr { round(($from + ($i + 0.5) * $step) * $dbu) }]

    set nearest [lsearch -bisect -integer $coordinates $ideal]
    set chosen ""
    for { set offset 0 } { $offset < [llength $coordinates] } { incr offset } {
      foreach index [list [expr { $nearest - $offset }] [expr { $nearest + 1 + $offset }]] {
        if { $index >= 0 && $index < [llength $coordinates] &&
             ![dict exists $blocked $layer_name $index] &&
             ($direction * ([lindex $coordinates $index] - $last)) > 0 } {
          set chosen $index
          break
        }
      }
      if { $chosen != "" } {
        break
      }
    }
    if { $chosen == "" } {
      utl::error FLW 401 "No free $layer_name track for $name on the $edge edge."
    }
    foreach index [list [expr { $chosen - 1 }] $chosen [expr { $chosen + 1 }]] {
      dict set blocked $layer_name $index 1
    }
    set c [lindex $coordinates $chosen]
    set last $c

    set width [$layer getWidth]
    switch $edge {
      east  { set location [list [$die xMax] $c] }
      west  { set location [list [$die xMin] $c] }
      north { set location [list $c [$die yMax]] }
      south { set location [list $c [$die yMin]] }
    }
    set size [expr { $across ? [list $length $width] : [list $width $length] }]
    place_pin -pin_name $name -layer $layer_name \
      -location [lmap v $location { expr { double($v) / $dbu } }] \
      -pin_size [lmap v $size { expr { double($v) / $dbu } }] -force_to_die_boundary
  }
}

# Intervals across the edge taken by supply wires of $layer that come within
# 5 um of the edge.
proc strap_intervals { block layer edge } {
  set die [$block getDieArea]
  set reach [expr { 5 * [$block getDbUnitsPerMicron] }]
  set intervals {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { [$box getTechLayer] != $layer } {
          continue
        }
        switch $edge {
          east  { set near [expr { [$box xMax] > [$die xMax] - $reach }] }
          west  { set near [expr { [$box xMin] < [$die xMin] + $reach }] }
          north { set near [expr { [$box yMax] > [$die yMax] - $reach }] }
          south { set near [expr { [$box yMin] < [$die yMin] + $reach }] }
        }
        if { $near && $edge in {east west} } {
          lappend intervals [list [$box yMin] [$box yMax]]
        } elseif { $near } {
          lappend intervals [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $intervals
}
