# Any warning while the SDC is read, such as a name that matches nothing,
# stops the flow.
proc read_constraints { files } {
  foreach file $files {
    tee -variable log "read_sdc $file"
    set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $log]
    if { [llength $problems] > 0 } {
      utl::error FLW 301 "$file: [llength $problems] problems:\n[join $problems \n]"
    }
  }
}

proc check_constraints { } {
  tee -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  if { [regexp {[Ww]arning} $log] } {
    utl::error FLW 302 "check_setup found problems."
  }
  utl::info FLW 303 "Every endpoint is constrained."
}

proc check_supplies { } {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        if { $open < 10 } {
          utl::warn FLW 304 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
        }
        incr open
      }
    }
  }
  if { $open > 0 } {
    utl::error FLW 305 "$open supply pins are on no supply net."
  }
  foreach net {VDD VSS} {
    if { [check_power_grid -net $net] != 1 } {
      utl::error FLW 306 "The $net grid is not connected."
    }
  }
  utl::info FLW 307 "Every supply pin is on its grid."
}

# A macro is legal when it is fixed inside the core, in its planned
# orientation, with its lower left corner on the M4 pitch, and overlaps no
# other macro. Orientations are given as pairs of an instance pattern and an
# orientation, and the first pattern that matches applies.
proc check_macros { orientations pitch } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr { round($pitch * $dbu) }]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set orientation ""
    foreach {pattern planned} $orientations {
      if { [string match $pattern $name] } {
        set orientation $planned
        break
      }
    }
    if { [$inst getOrient] != $orientation } {
      lappend faults "$name is [$inst getOrient], not $orientation"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    if { [$box yMin] % $step != 0 } {
      lappend faults "$name is off the M4 pitch"
    }
    foreach other $macros {
      if { $other == $inst } {
        continue
      }
      set o [$other getBBox]
      if { [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
           [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax] } {
        lappend faults "$name and [$other getName] overlap"
      }
    }
  }
  if { [llength $faults] > 0 } {
    utl::error FLW 308 "Illegal macros:\n[join $faults \n]"
  }
  utl::info FLW 309 "[llength $macros] macros are legal."
}
