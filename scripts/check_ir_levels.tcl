package require json

set reports [list \
  spb_part [expr { [info exists ::env(PART_REPORT)] ? $::env(PART_REPORT) : "build/signoff/spb_part/report.json" }] \
  spb [expr { [info exists ::env(TOP_REPORT)] ? $::env(TOP_REPORT) : "build/signoff/spb/report.json" }]]
set limit 3.0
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

# LEVEL FIGURES
# Each level's figure is its worst supply net, so the sum bounds the drop of
# every rail from the top's pins to a partition cell.
set drops {}
foreach {level path} $reports {
  if { [catch { open $path } file] } {
    verdict ir_$level 0 "no report at $path"
    continue
  }
  set text [read $file]
  close $file
  if { [catch { json::json2dict $text } report] } {
    verdict ir_$level 0 "$path is not JSON: $report"
    continue
  }
  if { ![dict exists $report name] || [dict get $report name] != $level } {
    verdict ir_$level 0 "$path is not a report of $level"
    continue
  }
  if { ![dict exists $report figures ir_drop_pct] } {
    verdict ir_$level 0 "no ir_drop_pct in $path (verdict [expr { [dict exists $report verdict] ? [dict get $report verdict] : "none" }])"
    continue
  }
  set drop [dict get $report figures ir_drop_pct]
  if { ![string is double -strict $drop] || $drop < 0 } {
    verdict ir_$level 0 "ir_drop_pct '$drop' in $path is not a drop"
    continue
  }
  puts "INFO ir_$level: ir_drop_pct $drop in $path"
  dict set drops $level $drop
}

# SUM
if { [dict size $drops] == 2 } {
  set total [expr { [dict get $drops spb_part] + [dict get $drops spb] }]
  verdict ir_levels [expr { $total <= $limit }] \
    [format "partition %.3f%% + top %.3f%% = %.3f%%, limit %.1f%%" [dict get $drops spb_part] [dict get $drops spb] $total $limit]
} else {
  verdict ir_levels 0 "the sum needs both levels' figures"
}

if { $failures > 0 } {
  puts "IR LEVELS CHECK FAIL: $failures"
  exit 1
}
puts "IR LEVELS CHECK PASS"
