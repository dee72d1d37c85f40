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
  global failures corner
  if { $failures == 0 } {
    puts "BUDGET CHECK PASS $corner"
    exit 0
  }
  puts "BUDGET CHECK FAIL $corner: $failures failed"
  exit 1
}

proc ps { seconds } {
  return [format %.1f [expr { 1e12 * $seconds }]]
}

set corner [setting BUDGET_CORNER slow]
set kit_corner [dict get {slow SS fast FF} $corner]
set part_sdc [setting BUDGET_PART_SDC constraints/spb_part_func.sdc]
set top_sdc [setting BUDGET_TOP_SDC constraints/spb_func.sdc]
set netlist [setting BUDGET_TOP_NETLIST build/signoff/spb/layout/final.v]
set spef [setting BUDGET_TOP_SPEF build/signoff/spb/parasitics/$kit_corner.spef]
set view [setting BUDGET_PART_VIEW build/spb_part/views/spb_part_$corner.lib]
set abstract [setting BUDGET_PART_LEF build/spb_part/views/spb_part.lef]
set out_dir [setting BUDGET_OUT build/checks/budgets]
set clock_file $out_dir/partition_clock_$corner.txt
file mkdir $out_dir
sta::set_thread_count [setting BUDGET_THREADS 1]

# BUDGETS
# The partition's SDC is read in an interpreter of its own, in which the
# commands below only record their arguments. A port list stands for its
# patterns and direction filter, and the partition's clock for its name.
# Any other command in the SDC stops the check, since it might change what
# the partition was timed against.
if { ![file readable $part_sdc] } {
  verdict 0 budgets "$part_sdc is missing"
  finish
}
set reader [interp create]
$reader eval {
  set delays {}
  set case_ports {}
  set clock_ports {}
  set clock_names {}
  set period ""
  set uncertainty [dict create setup 0 hold 0]

  proc get_ports { patterns args } {
    if { $args eq {} } {
      return [list PORTS any $patterns]
    }
    if { [llength $args] == 2 && [lindex $args 0] eq "-filter" &&
         [regexp {^direction == (input|output)$} [lindex $args 1] -> direction] } {
      return [list PORTS $direction $patterns]
    }
    error "unsupported port query: get_ports $patterns $args"
  }
  proc all_inputs { } { return [list PORTS input *] }
  proc all_outputs { } { return [list PORTS output *] }
  proc all_clocks { } { return CLOCKS }
  proc get_lib_cells { args } { return LIB_CELLS }
  proc at_mean_arrival { clock } { return [list -clock $clock] }

  proc create_clock { args } {
    global period clock_ports clock_names
    set period [lindex $args [expr { [lsearch -exact $args -period] + 1 }]]
    lappend clock_names [lindex $args [expr { [lsearch -exact $args -name] + 1 }]]
    lassign [lindex $args end] tag direction patterns
    if { $tag ne "PORTS" } {
      error "create_clock without a clock port"
    }
    lappend clock_ports {*}$patterns
  }
  proc set_clock_uncertainty { side value target } {
    global uncertainty
    dict set uncertainty [string range $side 1 end] $value
  }
  proc set_case_analysis { value target } {
    global case_ports
    lassign $target tag direction patterns
    lappend case_ports {*}$patterns
  }
  proc record { direction args } {
    global delays
    set clock ""
    set side ""
    set words $args
    while { [llength $words] > 2 } {
      switch -- [lindex $words 0] {
        -clock { set clock [lindex $words 1]; set words [lrange $words 2 end] }
        -max - -min { set side [string range [lindex $words 0] 1 end]; set words [lrange $words 1 end] }
        default { error "unsupported set_${direction}_delay option [lindex $words 0]" }
      }
    }
    lassign $words value target
    lassign $target tag filter patterns
    if { $tag ne "PORTS" || $side eq "" || ![string is double -strict $value] } {
      error "unparsed set_${direction}_delay $args"
    }
    if { $filter ne "any" && $filter ne $direction } {
      error "set_${direction}_delay on $filter ports ($patterns)"
    }
    lappend delays [list $direction $side $value $patterns $clock]
  }
  proc set_input_delay { args } { record input {*}$args }
  proc set_output_delay { args } { record output {*}$args }
  foreach command { set_timing_derate set_driving_cell set_load } {
    proc $command { args } { }
  }
}
$reader hide source
$reader alias source apply {{ reader file } {
  if { $file eq "/opt/signoff/sdc.tcl" } {
    return
  }
  $reader invokehidden -global source $file
}} $reader
if { [catch { $reader invokehidden -global source $part_sdc } message] } {
  verdict 0 budgets "$part_sdc: $message"
  finish
}
set budget_delays [$reader eval { set delays }]
set case_ports [$reader eval { set case_ports }]
set clock_ports [$reader eval { set clock_ports }]
set clock_names [$reader eval { set clock_names }]
set period [$reader eval { set period }]
set uncertainty [$reader eval { set uncertainty }]
interp delete $reader

# Rows by port patterns and direction, each with its -max and -min. A later
# command on the same patterns replaces an earlier one, as in the SDC.
set rows [dict create]
set complete 1
foreach delay $budget_delays {
  lassign $delay direction side value patterns clock
  if { $clock ne $clock_names } {
    verdict 0 budgets "[join $patterns { }] ($direction) counts from clock '$clock', not from [join $clock_names {, }]"
    set complete 0
  }
  dict set rows [list $patterns $direction] $side $value
}
dict for {key limits} $rows {
  if { ![dict exists $limits max] || ![dict exists $limits min] } {
    verdict 0 budgets "[lindex $key 0] ([lindex $key 1]) lacks a -max or a -min"
    set complete 0
  }
}
if { [llength $clock_ports] != 1 || [llength $clock_names] != 1 || ![string is double -strict $period] || [dict size $rows] == 0 || !$complete } {
  verdict 0 budgets "$part_sdc gave clock ports {$clock_ports}, period {$period} and [dict size $rows] delay rows"
  finish
}
set clock_port [lindex $clock_ports 0]
verdict 1 budgets "[dict size $rows] rows from $part_sdc, period $period ps, clock pin $clock_port"

# PARTITION CLOCK
# The mean register clock arrival inside the partition, from its clock pin,
# written by scripts/partition_clock_mean.tcl at this corner.
if { ![file readable $clock_file] } {
  verdict 0 partition_clock "$clock_file is missing"
  finish
}
set handle [open $clock_file]
set text [string trim [read $handle]]
close $handle
if { ![regexp "^core_clk $corner (\[-0-9.\]+) (\[0-9\]+)\$" $text -> inner registers] } {
  verdict 0 partition_clock "$clock_file: unparsed line '$text'"
  finish
}
verdict 1 partition_clock "mean register clock arrival $inner ps behind the clock pin ($registers registers)"

# TOP
source flow/common/asap7.tcl
suppress_msg 1212
set libs [concat [kit_liberty $kit_corner {L R SL}] $macro_libs [list $view]]
foreach file [concat $libs $netlist $spef $top_sdc $abstract] {
  if { ![file readable $file] } {
    verdict 0 files "$file is missing"
    finish
  }
}

# SUPPLY PINS
# The view carries the partition's supply pins as plain inputs, and only the
# abstract tells them from signals, by USE POWER or USE GROUND.
set handle [open $abstract]
set lines [split [read $handle] \n]
close $handle
set supplies {}
set pin ""
foreach line $lines {
  if { [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name] } {
    set pin $name
  } elseif { $pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin } {
    set pin ""
  } elseif { $pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line] } {
    lappend supplies $pin
  }
}
if { [llength $supplies] == 0 } {
  verdict 0 supplies "$abstract has no pin with USE POWER or USE GROUND"
  finish
}
verdict 1 supplies "[join $supplies {, }] from $abstract"
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if { ![link_design spb] } {
  verdict 0 link "spb did not link"
  finish
}
if { [catch { read_spef $spef } message] } {
  verdict 0 spef "$spef: $message"
  finish
}
set_operating_conditions -analysis_type on_chip_variation
set ::clock_tree_built 1
if { [catch { source $top_sdc } message] } {
  verdict 0 sdc "$top_sdc: $message"
  finish
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::find_requireds

set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == spb_part" *] { get_full_name $cell }]]
if { [llength $copies] != 4 } {
  verdict 0 link "[llength $copies] partition copies, expected four"
  finish
}

# PINS
# Slow corner: the latest arrival at an input against -max, and at an
# output the time by which the top needs the data, against the setup
# requirement that -max gave the partition. Fast corner: the earliest
# arrival at an input against -min, and at an output the time before which
# the top must not see new data, against the hold requirement of -min.
# Every figure counts from the copy's mean register clock arrival, the
# arrival at its clock pin plus the partition's own mean.
set side [dict get {slow max fast min} $corner]
set report [open $out_dir/budgets_$corner.rpt w]
puts $report [format "%-8s %-32s %-6s %9s %8s %9s" copy pin side figure_ps budget margin_ps]

proc latency { pin } {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $early eq "NULL" || $late eq "NULL" } {
    return ""
  }
  return [expr { ([$early arrival] + [$late arrival]) / 2 }]
}

# A pin whose top net is tied or held by case analysis has no path.
proc constant { pin } {
  if { [sta::pin_sim_logic_value $pin] in {0 1} } {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if { [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]] } {
      return 1
    }
  }
  return 0
}

proc matches { name patterns } {
  set base [regsub {\[\d+\]$} $name {}]
  foreach pattern $patterns {
    if { [string match $pattern $name] || [string match $pattern $base] } {
      return 1
    }
  }
  return 0
}

foreach copy $copies {
  set clock_pin [get_pins $copy/$clock_port]
  set clock_time [latency $clock_pin]
  if { $clock_time eq "" } {
    verdict 0 clock/$copy "no clock arrival at $copy/$clock_port"
    continue
  }
  set reference [expr { $clock_time + 1e-12 * $inner }]
  puts "NOTE clock/$copy: [ps $clock_time] ps at the clock pin, [ps $reference] ps mean register arrival"

  array unset count
  array unset constants
  array unset broken
  array unset worst
  foreach pin [get_pins $copy/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if { [matches $name [concat $clock_ports $case_ports]] || $name in $supplies } {
      continue
    }
    set row ""
    dict for {key limits} $rows {
      lassign $key patterns row_direction
      if { $row_direction eq $direction && [matches $name $patterns] } {
        set row $key
      }
    }
    if { $row eq "" } {
      verdict 0 unmatched/$copy "$copy/$name ($direction) has no budget"
      continue
    }
    incr count($row)
    set limit [dict get $rows $row $side]
    set vertex [lindex [$pin vertices] 0]

    set time ""
    if { $direction eq "input" } {
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if { $path ne "NULL" && abs([$path arrival]) < 1e-3 } {
          set arrival [$path arrival]
          if { $time eq "" || ($side eq "max" ? $arrival > $time : $arrival < $time) } {
            set time $arrival
          }
        }
      }
      if { $time ne "" } {
        set figure [expr { 1e12 * ($time - $reference) }]
      }
    } else {
      set path [sta::vertex_worst_slack_path $vertex $side]
      if { $path ne "NULL" && abs([$path required]) < 1e-3 && abs([$path slack]) < 1e-3 } {
        set time [$path required]
      }
      if { $time ne "" && $side eq "max" } {
        set figure [expr { 1e12 * ($reference - $time) + $period - [dict get $uncertainty setup] }]
      } elseif { $time ne "" } {
        set figure [expr { 1e12 * ($reference - $time) + [dict get $uncertainty hold] }]
      }
    }

    if { $time eq "" && [constant $pin] } {
      incr constants($row)
      continue
    }
    if { $time eq "" } {
      lappend broken($row) $name
      continue
    }
    set margin [expr { $side eq "max" ? $limit - $figure : $figure - $limit }]
    puts $report [format "%-8s %-32s %-6s %9.1f %8s %9.1f" $copy $name $side $figure $limit $margin]
    if { ![info exists worst($row)] || $margin < [lindex $worst($row) 1] } {
      set worst($row) [list $figure $margin $name]
    }
  }

  # One line for each row, with its worst pin.
  dict for {key limits} $rows {
    lassign $key patterns direction
    set label "$copy [join $patterns { }] $direction $side"
    if { ![info exists count($key)] } {
      verdict 0 $label "no pin of $copy matches"
      continue
    }
    set limit [dict get $limits $side]
    set timed [expr { $count($key) - ([info exists constants($key)] ? $constants($key) : 0) }]
    set counts "[expr { $count($key) - $timed }] of $count($key) pins constant"
    if { [info exists broken($key)] } {
      verdict 0 $label "no timed path at [llength $broken($key)] pins ([lindex $broken($key) 0] first)"
      continue
    }
    if { ![info exists worst($key)] } {
      verdict 0 $label "no pin timed, $count($key) constant"
      continue
    }
    lassign $worst($key) figure margin name
    verdict [expr { $margin >= 0 }] $label [format "%.1f ps against %s ps, margin %+.1f ps at %s, %s" \
      $figure $limit $margin $name $counts]
  }
}
close $report
finish
