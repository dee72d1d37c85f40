# The budget check (scripts/check_budgets.tcl) on a small design
# (tests/budget_case.tcl) with the partition's own budget table: it must
# pass at both corners, and fail on a table with a too-small maximum, on a
# table that leaves a pin without a budget, on a missing parasitics file and
# on an abstract that does not mark the supply pins.
set dir [expr { [info exists ::env(TEST_DIR)] ? $::env(TEST_DIR) : "build/checks/budget_test" }]
file delete -force $dir
file mkdir $dir
set failures 0

proc expect { passed name detail } {
  global failures
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Runs the check at one corner, with the partition's clock session unless
# partition is 0, and returns the top session's exit code and output.
proc check { label corner constraints {extra {}} {partition 1} } {
  global dir
  set out $dir/$label
  set settings [list BUDGET_CORNER=$corner BUDGET_OUT=$out BUDGET_PART_SDC=$constraints/spb_part_func.sdc \
    BUDGET_PART_NETLIST=$dir/spb_part.v BUDGET_PART_SPEF=$dir/spb_part.spef \
    BUDGET_TOP_NETLIST=$dir/spb.v BUDGET_TOP_SPEF=$dir/spb.spef BUDGET_PART_VIEW=$dir/spb_part_$corner.lib \
    BUDGET_PART_LEF=$dir/spb_part.lef \
    BUDGET_TOP_SDC=tests/cases/budgets/spb_func.sdc {*}$extra]
  if { $partition } {
    catch { exec env {*}$settings sta -no_init -exit scripts/partition_clock_mean.tcl > $out.partition.log 2>@1 }
  }
  set code [catch { exec env {*}$settings sta -no_init -exit scripts/check_budgets.tcl > $out.log 2>@1 }]
  set handle [open $out.log]
  set text [read $handle]
  close $handle
  return [list $code $text]
}

# A copy of the constraints with one line of a file replaced.
proc constraints_with { label file from to } {
  global dir
  set copy $dir/constraints_$label
  file mkdir $copy
  foreach original [glob constraints/*] {
    file copy $original $copy
  }
  set handle [open $copy/$file]
  set text [read $handle]
  close $handle
  if { [regsub -line $from $text $to text] != 1 } {
    error "no line of $file matches '$from'"
  }
  set handle [open $copy/$file w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# DESIGN AND VIEWS
exec env TEST_DIR=$dir tclsh tests/budget_case.tcl
foreach corner {slow fast} {
  exec env TEST_DIR=$dir BUDGET_CORNER=$corner sta -no_init -exit tests/budget_views.tcl > $dir/views_$corner.log 2>@1
}

# SUPPLY PINS
# The flow's views carry the partition's supply pins as plain inputs, which
# the small design's netlist lacks: each view gets them here, and the
# abstract marks them.
foreach corner {slow fast} {
  set handle [open $dir/spb_part_$corner.lib]
  set text [read $handle]
  close $handle
  set pins "\n    pin(\"VSS\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n    pin(\"VDD\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  if { [regsub {(\n\s*cell\s*\(\s*"?spb_part"?\s*\)\s*\{)} $text "\\1$pins" text] != 1 } {
    error "no cell spb_part in $dir/spb_part_$corner.lib"
  }
  set handle [open $dir/spb_part_$corner.lib w]
  puts -nonewline $handle $text
  close $handle
}
proc write_abstract { file ground } {
  set handle [open $file w]
  puts $handle "VERSION 5.8 ;\nMACRO spb_part\n  CLASS BLOCK ;"
  puts $handle "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD"
  puts $handle "  PIN VSS\n    DIRECTION INOUT ;\n    USE $ground ;\n  END VSS"
  puts $handle "  PIN core_clk\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n  END core_clk"
  puts $handle "END spb_part\nEND LIBRARY"
  close $handle
}
write_abstract $dir/spb_part.lef GROUND

# THE TABLE AS IT STANDS
foreach corner {slow fast} {
  lassign [check good_$corner $corner constraints] code text
  expect [expr { $code == 0 && [regexp -line "^BUDGET CHECK PASS $corner\$" $text] }] good/$corner \
    "[regexp -all -line {^PASS u_part} $text] group lines passed"
}

# TOO SMALL A MAXIMUM
# The small design's reset reaches the partition pins about 190 ps after the
# partition's mean clock at SS.
set small [constraints_with small_max spb_part_budgets.tcl {^(\s*core_rst_n\s+input\s+-?\d+)\s+\d+$} {\1  100}]
lassign [check small_max slow $small] code text
expect [expr { $code != 0 && [regexp -all -line {^FAIL u_part\d core_rst_n input max: } $text] == 4 &&
               [regexp -all -line {^FAIL } $text] == 4 }] small_max \
  "[regexp -all -line {^FAIL } $text] failures, [lindex [regexp -inline -line {^FAIL u_part0 core_rst_n.*$} $text] 0]"

# A PIN WITHOUT A BUDGET
set unmatched [constraints_with unmatched spb_part_budgets.tcl {^\s*core_rst_n\s+input.*$} {}]
lassign [check unmatched slow $unmatched] code text
expect [expr { $code != 0 && [regexp -all -line {^FAIL unmatched/u_part\d: u_part\d/core_rst_n } $text] == 4 }] unmatched \
  "[lindex [regexp -inline -line {^FAIL unmatched.*$} $text] 0]"

# A MISSING FILE
lassign [check missing slow constraints [list BUDGET_TOP_SPEF=$dir/none.spef]] code text
expect [expr { $code != 0 && [regexp -line {^FAIL files: .*none.spef is missing} $text] }] missing \
  "[lindex [regexp -inline -line {^FAIL .*$} $text] 0]"

# A SUPPLY PIN THAT THE ABSTRACT DOES NOT MARK
write_abstract $dir/spb_part_signal.lef SIGNAL
lassign [check signal_supply slow constraints [list BUDGET_PART_LEF=$dir/spb_part_signal.lef]] code text
expect [expr { $code != 0 && [regexp -all -line {^FAIL unmatched/u_part\d: u_part\d/VSS } $text] == 4 &&
               [regexp -all -line {^FAIL unmatched/u_part\d: u_part\d/VDD } $text] == 0 }] signal_supply \
  "[lindex [regexp -inline -line {^FAIL unmatched.*$} $text] 0]"

# A CONSTRAINT THE READER DOES NOT KNOW
set unknown [constraints_with unknown spb_part_func.sdc {^(source .*spb_part_budgets\.tcl\])$} \
  "\\1\nset_max_delay 500 -to \[get_ports op_ready\]"]
lassign [check unknown slow $unknown] code text
expect [expr { $code != 0 && [regexp -line {^FAIL budgets: .*set_max_delay} $text] }] unknown \
  "[lindex [regexp -inline -line {^FAIL .*$} $text] 0]"

# AN UNPARSED CLOCK FILE
set handle [open $dir/good_slow/partition_clock_slow.txt w]
puts $handle "core_clk slow n/a"
close $handle
lassign [check good_slow slow constraints {} 0] code text
expect [expr { $code != 0 && [regexp -line {^FAIL partition_clock: .*unparsed} $text] }] unparsed \
  "[lindex [regexp -inline -line {^FAIL .*$} $text] 0]"

if { $failures } {
  puts "BUDGET CHECK TEST FAIL: $failures failed"
  exit 1
}
puts "BUDGET CHECK TEST PASS"
