# Raises setup and hold constraints in a Liberty model that
# write_timing_model wrote (flow/common/views.tcl).
# margins: {pin {setup|hold {rise|fall margin}}}. In a pin's group, the
# values of a rise_constraint or fall_constraint under a setup_* or hold_*
# timing group take the pin's margin for that check and data edge. It stops
# unless every margin was applied exactly once, as on a constraint written
# as a table over several lines, a margin for a pin that the model does not
# have, or two timing groups of one check on one pin.
proc raise_constraints { model out margins } {
  set expected 0
  dict for {pin checks} $margins {
    dict for {check edges} $checks {
      incr expected [dict size $edges]
    }
  }
  set in [open $model r]
  set to [open $out w]
  set pin ""
  set check ""
  set edge ""
  set changed 0
  set header 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
      set check ""
    } elseif { [regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> kind] } {
      set check $kind
    } elseif { [regexp {^\s*timing_type\s*:} $line] } {
      set check ""
    } elseif { [regexp {^\s*(rise|fall)_constraint\(} $line -> which] } {
      set edge $which
    } elseif { $edge ne "" && $check ne "" && [dict exists $margins $pin $check $edge]
               && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] } {
      set margin [dict get $margins $pin $check $edge]
      set values [lmap value [split $numbers ","] { format %.5f [expr { [string trim $value] + $margin }] }]
      set line "$head[join $values {, }]$tail"
      incr changed
    } elseif { [regexp {^\s*\}} $line] } {
      set edge ""
    }
    if { [regexp {^\s*library\s*\(} $line] } {
      puts $to "/* Written by flow/common/views.tcl: OpenSTA's write_timing_model, with each input pin's setup and hold constraints raised by its derated paths' difference from the nominal ones, and each input pin given its standard cells' slew limit. */"
      set header 1
    }
    puts $to $line
  }
  close $in
  close $to
  if { !$header } {
    error "views: no library group in $model"
  }
  if { $changed != $expected } {
    error "views: $expected constraints to raise, $changed raised in $model"
  }
  return $changed
}

# Gives each input pin of a Liberty model that write_timing_model wrote the
# slew limit of the cells behind it: the model carries none, so the parent's
# repair and sign-off left a slow net at a partition input unchecked. The
# top's view of u_part2 read 322.9 ps at scan_in[1] on release-3's route,
# the partition's hold buffer behind that pin read 323.0 ps in flat timing
# (limit 320 ps), and the path through it was 48.3 ps worse there than on
# the view, whose constraints are scalars that take no slew. Only the pins
# named get a limit: the model also writes the supply pins as inputs. It
# stops unless every one of them got its limit exactly once.
proc add_input_slew_limits { model out limit pins } {
  set in [open $model r]
  set to [open $out w]
  set pin ""
  set added {}
  while { [gets $in line] >= 0 } {
    puts $to $line
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
    } elseif { $pin ne "" && $pin in $pins && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] } {
      puts $to "${indent}max_transition : $limit;"
      lappend added $pin
      set pin ""
    } elseif { [regexp {^\s*direction\s*:} $line] } {
      set pin ""
    }
  }
  close $in
  close $to
  if { [lsort $added] ne [lsort $pins] } {
    error "views: [llength $pins] input pins expected a slew limit, [llength $added] got one in $model"
  }
  return [llength $added]
}
