# PARASITICS
# The extraction is read for each corner, as in the finish stage. Straight
# from extract_parasitics, with both corners loaded, the routed database of
# top-drt-4 read setup +170.4 ps and hold -34.6 ps at SS, where its finish
# stage and sign-off read -31.2 ps and +17.2 ps; the ECO then found no setup
# miss and 349 hold misses. The ECO stages read the routed database's SPEF
# from a session of its own (flow/spb/extract.tcl), since extract_parasitics
# drops the router's patches from the database that it reads.
proc read_corners { file } {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}

# Extraction in this session, for a database that is not written after it.
proc read_extraction { file } {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $file
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}

# {name {location master orientation}} for every cell.
proc record_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $cells
}

proc unchanged { inst before } {
  set name [$inst getName]
  return [expr { [dict exists $before $name] &&
    [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] }]
}

# Cells that repair left as they were are locked while the new and resized
# ones are legalized, so that only those move and the other routes stand.
proc legalize_changed { block before displacement } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [unchanged $inst $before] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# {name net} for every signal net on a new, moved or resized cell.
proc changed_nets { block before } {
  set changed {}
  foreach inst [$block getInsts] {
    if { [unchanged $inst $before] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set changed [$net getName] $net
      }
    }
  }
  return $changed
}

# The net names in a file, one a line.
proc read_net_names { file } {
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $names {}]
}

# The signal nets that a detailed route's marker report names.
proc marker_net_names { file } {
  set handle [open $file]
  set names {}
  set markers 0
  foreach line [split [read $handle] \n] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      incr markers
      foreach source [split [string trim $sources]] {
        if { [regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} } {
          lappend names $name
        }
      }
    }
  }
  close $handle
  utl::info FLW 604 "$markers markers in $file."
  return [lsort -unique $names]
}

# {name net} for every signal net on a cell that lies within halo um of a
# new, moved or resized one. A pin whose neighbour changed can lose the
# access point that its old route used, and the router then stops
# (DRT-1231, on an SE pin beside the ECO's cells, top-eco-2).
proc neighbour_nets { block before halo } {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($halo * $dbu) }]
  set bucket [expr { 10 * $dbu }]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [unchanged $inst $before] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $reach }]
    set y0 [expr { [$box yMin] - $reach }]
    set x1 [expr { [$box xMax] + $reach }]
    set y1 [expr { [$box yMax] + $reach }]
    for { set bx [expr { $x0 / $bucket }] } { $bx <= $x1 / $bucket } { incr bx } {
      for { set by [expr { $y0 / $bucket }] } { $by <= $y1 / $bucket } { incr by } {
        dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set key [expr { [$box xMin] / $bucket }],[expr { [$box yMin] / $bucket }]
    if { ![dict exists $boxes $key] } {
      continue
    }
    set near 0
    foreach other [dict get $boxes $key] {
      lassign $other x0 y0 x1 y1
      if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
        set near 1
        break
      }
    }
    if { !$near } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# The metal-free ECO's guard (flow/spb/vt_eco.tcl, flow/spb/vt_eco_shift.tcl):
# no cell added, removed or moved, and a changed cell keeps its master's name
# but for the threshold flavour. Returns the number of changed cells.
proc check_flavour_only { block before } {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      utl::error FLW 622 "$name is new; this stage only swaps flavours."
    }
    lassign [dict get $before $name] location master orient
    if { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
      utl::error FLW 623 "$name moved; this stage only swaps flavours."
    }
    set now [[$inst getMaster] getName]
    if { $now ne $master } {
      if { [regsub {_ASAP7_75t_(R|L|SL)$} $now {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] } {
        utl::error FLW 624 "$name changed from $master to $now, not in flavour alone."
      }
      incr changed
    }
  }
  if { [llength [$block getInsts]] != [dict size $before] } {
    utl::error FLW 625 "The stage removed cells."
  }
  utl::info FLW 626 "$changed cells changed flavour; none was added, moved or removed."
  return $changed
}

# The length of a net's guides beyond the half perimeter of its pins, in um.
proc guide_excess { net } {
  set dbu [[$net getBlock] getDbUnitsPerMicron]
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr { $length + abs([$box dx] - [$box dy]) }]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 || [llength [$net getGuides]] == 0 } {
    return 0.0
  }
  set hpwl [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [expr { ($length - $hpwl) / double($dbu) }]
}

# {name excess} for every signal net whose guides run over limit um beyond
# its pins.
proc detoured_nets { block limit } {
  set found {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set excess [guide_excess $net]
    if { $excess > $limit } {
      dict set found [$net getName] $excess
    }
  }
  return $found
}
