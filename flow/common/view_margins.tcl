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
      puts $to "/* Written by flow/common/views.tcl: OpenSTA's write_timing_model, with each input pin's setup and hold constraints raised by its derated paths' difference from the nominal ones. */"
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
