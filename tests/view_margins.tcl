# raise_constraints (flow/common/view_margins.tcl) on small models in the
# form that write_timing_model writes: it must raise exactly the named
# constraints, and stop on a table over several lines, on a pin that the
# model lacks and on two timing groups of one check. add_input_slew_limits
# must limit exactly the named inputs and stop on one that it can't find.
source flow/common/view_margins.tcl
set dir [expr { [info exists ::env(TEST_DIR)] ? $::env(TEST_DIR) : "build/checks/view_margins" }]
file mkdir $dir
set failures 0

proc constraint { type rise fall } {
  return "      timing() {
        related_pin : \"core_clk\";
        timing_type : $type;
        rise_constraint(scalar) {
          values(\"$rise\");
        }
        fall_constraint(scalar) {
          values(\"$fall\");
        }
      }"
}
proc model { pins } {
  set text "library (test) {\n  cell(block) {\n"
  dict for {name body} $pins {
    append text "    pin(\"$name\") {\n      direction : input;\n$body\n    }\n"
  }
  append text "  }\n}\n"
  return $text
}
proc write_file { name text } {
  global dir
  set f [open $dir/$name w]
  puts -nonewline $f $text
  close $f
  return $dir/$name
}
proc values_of { file } {
  set f [open $file r]
  set found [regexp -all -inline {values\("([^"]*)"\)} [read $f]]
  close $f
  return [lmap {all value} $found { set value }]
}
proc case { name ok detail } {
  global failures
  puts "[expr { $ok ? {PASS} : {FAIL} }] $name: $detail"
  if { !$ok } {
    incr failures
  }
}

# Good: a[0] raised at setup rise and fall and at hold rise; b untouched.
set good [write_file good.lib [model [dict create \
  {a[0]} "[constraint hold_rising 50.0 60.0]\n[constraint setup_rising -14.0 -20.0]" \
  b "[constraint hold_rising 1.0 2.0]\n[constraint setup_rising 3.0 4.0]"]]]
set margins {{a[0]} {setup {rise 2.5 fall 3.0} hold {rise 1.25}}}
set failed [catch { raise_constraints $good $dir/good_out.lib $margins } message]
set got [values_of $dir/good_out.lib]
set want {51.25000 60.0 -11.50000 -17.00000 1.0 2.0 3.0 4.0}
case "raises the named constraints" [expr { !$failed && $got eq $want }] \
  [expr { $failed ? $message : "values $got" }]

# Bad: a constraint written as a table over several lines.
set table [write_file table.lib [string map {{values("-14.0");} "values(\"-14.0, -13.0\", \\\n            \"-12.0, -11.0\");"} [model [dict create \
  {a[0]} [constraint setup_rising -14.0 -20.0]]]]]
set failed [catch { raise_constraints $table $dir/table_out.lib {{a[0]} {setup {rise 1.0}}} } message]
case "stops on a table over several lines" [expr { $failed && [string match "views: 1 constraints to raise, 0 raised*" $message] }] $message

# Bad: a margin for a pin that the model lacks.
set failed [catch { raise_constraints $good $dir/missing_out.lib {c {setup {rise 1.0}}} } message]
case "stops on a pin that the model lacks" [expr { $failed && [string match "views: 1 constraints to raise, 0 raised*" $message] }] $message

# Bad: two setup groups on one pin.
set twice [write_file twice.lib [model [dict create \
  {a[0]} "[constraint setup_rising -14.0 -20.0]\n[constraint setup_falling -10.0 -9.0]"]]]
set failed [catch { raise_constraints $twice $dir/twice_out.lib {{a[0]} {setup {rise 1.0}}} } message]
case "stops on two setup groups of one pin" [expr { $failed && [string match "views: 1 constraints to raise, 2 raised*" $message] }] $message

# Bad: no library group.
set empty [write_file empty.lib "cell(block) {\n}\n"]
set failed [catch { raise_constraints $empty $dir/empty_out.lib {} } message]
case "stops on a file without a library group" [expr { $failed && [string match "views: no library group*" $message] }] $message

# add_input_slew_limits: each named input gets the limit once; a supply pin
# written as an input and an output get none.
proc pin_text { name direction } {
  return "    pin(\"$name\") {\n      direction : $direction;\n      capacitance : 0.5;\n    }\n"
}
set limits [write_file limits.lib "library (test) {\n  cell(block) {\n[pin_text {a[0]} input][pin_text b input][pin_text VDD input][pin_text y output]  }\n}\n"]
set failed [catch { add_input_slew_limits $limits $dir/limits_out.lib 320 {{a[0]} b} } message]
set f [open $dir/limits_out.lib r]
set text [read $f]
close $f
set limited [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : 320;} $text]
case "limits the named inputs alone" [expr { !$failed && $message == 2 && [lmap {all name} $limited { set name }] eq {{a[0]} b}
  && [regexp -all {max_transition} $text] == 2 }] [expr { $failed ? $message : "limited [lmap {all name} $limited { set name }]" }]

# Bad: an input named that the model lacks.
set failed [catch { add_input_slew_limits $limits $dir/limits_missing.lib 320 {{a[0]} b c} } message]
case "stops on an input that the model lacks" [expr { $failed && [string match "views: 3 input pins expected a slew limit, 2 got one*" $message] }] $message

# Bad: an output named as an input.
set failed [catch { add_input_slew_limits $limits $dir/limits_output.lib 320 {{a[0]} b y} } message]
case "stops on an output named as an input" [expr { $failed && [string match "views: 3 input pins expected a slew limit, 2 got one*" $message] }] $message

puts [expr { $failures ? "VIEW MARGINS TEST FAIL" : "VIEW MARGINS TEST PASS" }]
exit [expr { $failures ? 1 : 0 }]
