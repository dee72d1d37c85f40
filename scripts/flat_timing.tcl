proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set failures 0
proc verdict { passed name detail } {
  global failures
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish { } {
  global failures mode corner started
  set seconds [expr { [clock seconds] - $started }]
  if { $failures == 0 } {
    puts "FLAT PASS $mode $corner ($seconds s)"
    exit 0
  }
  puts "FLAT FAIL $mode $corner: $failures failed ($seconds s)"
  exit 1
}

# Step times go to the log.
proc step { name } {
  global started
  puts "-- $name at [expr { [clock seconds] - $started }] s"
}

proc ps { seconds } {
  return [format %.1f [expr { 1e12 * $seconds }]]
}

set started [clock seconds]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set part_dir [setting FLAT_PART_DIR build/signoff/spb_part]
set top_dir [setting FLAT_TOP_DIR build/signoff/spb]
set out_dir [setting FLAT_OUT build/checks/flat/${mode}_$corner]
file mkdir $out_dir
sta::set_thread_count [setting THREADS 4]

# LIBERTY
# One corner per session. Sign-off names its SPEF after the kit's corner.
step liberty
source flow/common/asap7.tcl
set kit_corner [dict get {slow SS fast FF} $corner]
suppress_msg 1212

# The kit's clock gates carry a falling arc whose condition makes OpenSTA
# disable the default arc when SE is held at 1, so in shift mode no rising
# edge passes a gate and its registers go untimed. Run-time copies of the
# Liberty drop that condition, as sign-off's timing views do.
set libs {}
foreach lib [concat [kit_liberty $kit_corner {L R SL}] $macro_libs] {
  if { [file extension $lib] eq ".lib" && [file readable $lib] } {
    set file [open $lib]
    set text [read $file]
    close $file
    if { [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] } {
      file mkdir $out_dir/liberty
      set lib $out_dir/liberty/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
  }
  lappend libs $lib
}
foreach lib $libs {
  if { [catch { read_liberty $lib } message] } {
    verdict 0 liberty "$lib: $message"
    finish
  }
}

# NETLISTS
# The partition goes in as its own netlist, never as its Liberty view, so
# that the paths across its pins are timed as placed and routed.
step netlists
set part_netlist $part_dir/layout/final.v
set top_netlist $top_dir/layout/final.v
foreach netlist [list $part_netlist $top_netlist] {
  if { ![file readable $netlist] } {
    verdict 0 netlist "$netlist is missing"
    finish
  }
  read_verilog $netlist
}
if { ![link_design spb] } {
  verdict 0 link "spb did not link"
  finish
}
set copies [get_cells -quiet -filter "ref_name == spb_part" *]
set copy_names [lsort [lmap copy $copies { get_full_name $copy }]]
set inner 1
foreach name $copy_names {
  if { [llength [get_cells -quiet $name/*]] == 0 } {
    set inner 0
  }
}
verdict [expr { [llength $copy_names] == 4 && $inner }] link \
  "[llength $copy_names] partition copies linked to their netlist ([join $copy_names {, }])"

# PARASITICS
step parasitics
set part_spef $part_dir/parasitics/$kit_corner.spef
set top_spef $top_dir/parasitics/$kit_corner.spef
set reads [list top $top_spef {}]
foreach name $copy_names {
  lappend reads $name $part_spef $name
}
foreach {level spef path} $reads {
  if { ![file readable $spef] } {
    verdict 0 spef/$level "$spef is missing"
    continue
  }
  if { $path eq "" } {
    set failed [catch { read_spef $spef } message]
  } else {
    set failed [catch { read_spef -path $path $spef } message]
  }
  if { $failed } {
    verdict 0 spef/$level "$spef: $message"
  }
}

# CONSTRAINTS
# Budgets count from the mean clock arrival, as in sign-off, so the tree is
# taken as built before the SDC is read. No partition SDC is read.
step constraints
set sdc [dict get {func constraints/spb_func.sdc shift constraints/spb_shift.sdc} $mode]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
if { [catch { source $sdc } message] } {
  verdict 0 sdc "$sdc: $message"
  finish
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Only for showing that the check fails: a tighter setup uncertainty.
set extra_uncertainty [setting FLAT_EXTRA_UNCERTAINTY 0]
if { $extra_uncertainty != 0 } {
  set_clock_uncertainty -setup [expr { 30 + $extra_uncertainty }] [all_clocks]
  puts "NOTE uncertainty: setup uncertainty raised by $extra_uncertainty ps"
}

# CONSTRAINED ENDPOINTS
step check_setup
check_setup -verbose > $out_dir/check_setup.rpt
set file [open $out_dir/check_setup.rpt]
set text [read $file]
close $file
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
set warnings [regexp -all -line {^Warning} $text]
verdict [expr { $warnings == 0 }] check_setup "$warnings warnings, $unconstrained unconstrained endpoints"

# ANNOTATION
# A driver counts when its net has loads. Drivers with no load (unused
# partition inputs, tie-off dummies) have no net in the SPEF.
step annotation
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set file [open $out_dir/annotation.rpt]
set lines [split [read $file] \n]
close $file
set levels [concat top $copy_names]
foreach level $levels {
  set missing($level) 0
  set partial($level) 0
}
set section ""
set parsed 0
foreach line $lines {
  if { [regexp {^Found \d+ unannotated} $line] } {
    set section missing
    incr parsed
    continue
  }
  if { [regexp {^Found \d+ partially unannotated} $line] } {
    set section partial
    incr parsed
    continue
  }
  if { ![string match " *" $line] || $section eq "" } {
    continue
  }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  set level top
  foreach copy $copy_names {
    if { [string match $copy/* $name] } {
      set level $copy
    }
  }
  if { $section eq "partial" } {
    incr partial($level)
    continue
  }
  if { $pin eq "NULL" } {
    incr missing($level)
    continue
  }
  set net [$pin net]
  if { $net ne "NULL" && [llength [sta::net_load_pins $net]] > 0 } {
    incr missing($level)
  }
}
if { $parsed != 2 } {
  verdict 0 annotation "report_parasitic_annotation gave no summary"
}
foreach level $levels {
  verdict [expr { $missing($level) == 0 && $partial($level) == 0 }] annotation/$level \
    "$missing($level) loaded drivers unannotated, $partial($level) partially"
}

# SLACK
# Setup is judged at the slow corner and hold at both. Every check type
# counts: setup, recovery and clock gating late, hold and removal early.
step slack
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  set detail [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $worst $total $count]
  if { $worst eq "" || $worst > 1e20 } {
    verdict 0 $check "no constrained path"
  } elseif { $check eq "setup" && $corner eq "fast" } {
    puts "NOTE $check: $detail (reported only at the fast corner)"
  } else {
    verdict [expr { $worst >= 0 }] $check $detail
  }
}

# SLEW
# Every pin against its Liberty slew limit (320 ps on the kit's cell
# inputs), at each level. The partition's Liberty view has no limit on its
# input pins, so the top's sign-off cannot see the slew that a top net brings
# into a copy's input buffer; here the buffer's own pin is judged. Judged at
# both corners; the slow one binds.
step slew
set slew_report $out_dir/slew.rpt
report_check_types -max_slew -violators > $slew_report
set handle [open $slew_report]
set slew_lines [split [read $handle] \n]
close $handle
foreach level $levels {
  set over($level) 0
  set worst_slew($level) {}
}
set unparsed {}
foreach line $slew_lines {
  set line [string trim $line]
  if { $line eq "" || $line eq "max slew" || [string match "Pin *" $line] || [regexp {^-+$} $line] } {
    continue
  }
  if { [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> pin limit slew slack] } {
    set level top
    foreach copy $copy_names {
      if { [string match $copy/* $pin] } {
        set level $copy
      }
    }
    incr over($level)
    if { $worst_slew($level) eq {} || $slack < [lindex $worst_slew($level) 1] } {
      set worst_slew($level) [list $pin $slack $slew $limit]
    }
  } else {
    lappend unparsed $line
  }
}
verdict [expr { [llength $unparsed] == 0 }] slew/report \
  "[llength $unparsed] unparsed lines in slew.rpt[expr { [llength $unparsed] ? {: } : {} }][lindex $unparsed 0]"
foreach level $levels {
  if { $over($level) } {
    lassign $worst_slew($level) pin slack slew limit
    verdict 0 slew/$level "$over($level) pins over their limit, worst $pin at $slew (limit $limit, in the report's unit)"
  } else {
    verdict 1 slew/$level "no pin over its limit"
  }
}

# PATH REPORTS
step reports
set report_options {-format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 {*}$report_options > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 {*}$report_options > $out_dir/hold.rpt
set boundary [get_pins -quiet [lmap name $copy_names { string cat $name /* }]]
if { [llength $boundary] } {
  report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    {*}$report_options > $out_dir/boundary_setup.rpt
  report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    {*}$report_options > $out_dir/boundary_hold.rpt
}

if { $mode ne "func" } {
  finish
}

# PORT REGISTER CLOCKS
# Latency at a register's clock pin is the rising arrival, midway between
# early and late. The mean is taken over every core_clk register of both
# levels, and the bound is sign-off's for ASAP7 port registers: 5% of the
# period or 30 ps, whichever is larger. SRAM clock pins are left out, as in
# sign-off.
step clocks
proc latency { pin } {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $early eq "NULL" || $late eq "NULL" } {
    return ""
  }
  return [expr { ([$early arrival] + [$late arrival]) / 2 }]
}

proc level_of { name } {
  global copy_names
  foreach copy $copy_names {
    if { [string match $copy/* $name] } {
      return $copy
    }
  }
  return top
}

set clock [get_clocks core_clk]
set period [expr { [get_property $clock period] * 1e-12 }]
set bound [expr { max(0.05 * $period, 30e-12) }]

set unmeasured 0
set sum 0.0
foreach level $levels {
  set level_sum($level) 0.0
  set level_count($level) 0
}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] is_memory] } {
    continue
  }
  set name [get_full_name $pin]
  set time [latency $pin]
  if { $time eq "" } {
    incr unmeasured
    continue
  }
  set arrival($name) $time
  set sum [expr { $sum + $time }]
  set level [level_of $name]
  set level_sum($level) [expr { $level_sum($level) + $time }]
  incr level_count($level)
}
set registers [array size arrival]
if { $registers == 0 } {
  verdict 0 clock/registers "no core_clk register has a clock arrival"
  finish
}
set mean [expr { $sum / $registers }]
verdict [expr { $unmeasured == 0 }] clock/registers "$registers core_clk registers measured, $unmeasured without an arrival"
puts "NOTE clock/mean: [ps $mean] ps over both levels, bound [ps $bound] ps"
foreach level $levels {
  if { $level_count($level) } {
    puts "NOTE clock/insertion/$level: [ps [expr { $level_sum($level) / $level_count($level) }]] ps mean over $level_count($level) registers"
  } else {
    verdict 0 clock/insertion/$level "no register measured"
  }
}

# Registers on a copy's port paths: those inside that its pins drive or are
# driven by, and those of the top on the far side. The clock pin is left out
# by leaving out every path that ends on a clock pin.
proc data_cells { pins } {
  set cells {}
  foreach pin $pins {
    if { ![$pin is_top_level_port] && ![get_property $pin is_register_clock] } {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

proc clock_cells { pins } {
  set cells {}
  foreach pin $pins {
    if { ![$pin is_top_level_port] && [get_property $pin is_register_clock] } {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

step ports
set file [open $out_dir/port_registers.rpt w]
puts $file [format "%-10s %-8s %9s %9s %9s %6s  %s" copy side min_ps max_ps worst_ps count worst_register]
set listing {}
foreach copy $copy_names {
  set inputs [get_pins -filter "direction == input" $copy/*]
  set outputs [get_pins -filter "direction == output" $copy/*]
  set inside [concat \
    [data_cells [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]] \
    [clock_cells [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]]]
  set outside [concat \
    [clock_cells [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled]] \
    [data_cells [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled]]]
  foreach side {inside outside} {
    set times [dict create]
    foreach cell [set $side] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
        set name [get_full_name $pin]
        if { [info exists arrival($name)] } {
          dict set times $name $arrival($name)
        }
      }
    }
    set label [expr { $side eq "inside" ? "clock/ports/$copy" : "clock/ports/top_$copy" }]
    if { [dict size $times] == 0 } {
      verdict 0 $label "no port register found"
      continue
    }
    set values [dict values $times]
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set worst_offset -1
    dict for {name time} $times {
      set offset [expr { abs($time - $mean) }]
      lappend listing [list $offset $copy $side $name $time]
      if { $offset > $worst_offset } {
        set worst_offset $offset
        set worst_name $name
      }
    }
    set count [dict size $times]
    puts $file [format "%-10s %-8s %9s %9s %9s %6d  %s" $copy $side [ps $lowest] [ps $highest] [ps $worst_offset] $count $worst_name]
    verdict [expr { $worst_offset <= $bound }] $label \
      "$count registers from [ps $lowest] to [ps $highest] ps, worst [ps $worst_offset] ps from the mean ($worst_name)"
  }
}

# EVERY PORT REGISTER
puts $file ""
puts $file [format "%-10s %-8s %9s %9s  %s" copy side arrival_ps offset_ps register]
foreach entry [lsort -real -decreasing -index 0 $listing] {
  lassign $entry offset copy side name time
  puts $file [format "%-10s %-8s %9s %9s  %s" $copy $side [ps $time] [ps [expr { $time - $mean }]] $name]
}
close $file

finish
