# Flops in $excluded (synchronizer stages) stay plain. The scan twin of
# DFFHQNxN is SDFHxN of the same flavour; both have QN only, so the chains
# invert at every stage.
proc scan_replace { excluded } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if { $scan_enable == "NULL" } {
    utl::error FLW 101 "No scan_en net in [$block getName]."
  }

  set replaced 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour] } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $excluded $name] } {
      continue
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
  }
  utl::info FLW 102 "Replaced $replaced flops by scan flops, kept [dict size $excluded] plain."
  return $replaced
}

# Each chain takes one horizontal band of the core with an equal share of the
# flops. Inside a band the chain runs west along the upper half and back east
# along the lower half, in serpentine columns, so that it starts and ends near
# the east-edge scan pins. The band order is north to south.
proc scan_stitch { chains first_chain column_width report_file } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -real -decreasing -index 2 $flops]
  set count [llength $flops]
  if { $count < $chains } {
    utl::error FLW 103 "Only $count scan flops for $chains chains."
  }

  set column [expr { round($column_width * [$block getDbUnitsPerMicron]) }]
  set report [open $report_file w]
  set first 0
  for { set index 0 } { $index < $chains } { incr index } {
    set chain [expr { $first_chain + $index }]
    set last [expr { ($index + 1) * $count / $chains - 1 }]
    set band [lrange $flops $first $last]
    set first [expr { $last + 1 }]

    set middle [expr { [llength $band] / 2 }]
    set upper [lrange $band 0 [expr { $middle - 1 }]]
    set lower [lrange $band $middle end]
    set order [by_clock_net [concat [serpentine $upper $column decreasing] \
                                    [serpentine $lower $column increasing]]]

    set previous [$block findNet "scan_in\[$chain\]"]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $block $inst]
    }
    connect_scan_out $block $chain [lindex $order end]

    puts $report "chain $chain length [llength $order] from scan_in\[$chain\] to scan_out\[$chain\]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
  close $report
  utl::info FLW 104 "Stitched $count scan flops into $chains chains."
}

# The flops behind one clock gate share a branch of the clock tree. The chain
# visits each gate's flops together, in their serpentine order, and the gates
# in the order of their flops' mean place along the band. By location alone,
# most shift paths crossed between branches whose clocks arrive up to 100 ps
# apart, and hold repair added 6,502 buffers (cts-2).
proc by_clock_net { order } {
  set groups {}
  set position 0
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] [list $inst $position]
    incr position
  }
  set ranked {}
  dict for {name members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr { $sum + [lindex $member 1] }]
    }
    lappend ranked [list [expr { $sum / [llength $members] }] $members]
  }
  set result {}
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend result [lindex $member 0]
    }
  }
  return $result
}

proc serpentine { flops column direction } {
  set columns {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend columns [expr { $x / $column }] $flop
  }
  set order {}
  set downward 1
  foreach key [lsort -integer -$direction [dict keys $columns]] {
    set sort [expr { $downward ? "-decreasing" : "-increasing" }]
    foreach flop [lsort -real $sort -index 2 [dict get $columns $key]] {
      lappend order [lindex $flop 0]
    }
    set downward [expr { !$downward }]
  }
  return $order
}

proc scan_output_net { block inst } {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# The RTL ties scan_out low. The port is taken off its tie net, whose cells go
# once nothing else loads them, and a buffer from the last flop of the chain
# drives the port instead.
proc connect_scan_out { block chain last } {
  set name "scan_out\[$chain\]"
  set port [$block findBTerm $name]
  set tie_net [$port getNet]
  $port disconnect
  if { $tie_net != "NULL" } {
    if { [$tie_net getName] == $name } {
      $tie_net rename "scan_out_tie_$chain"
    }
    remove_unloaded $tie_net
  }

  set port_net [odb::dbNet_create $block $name]
  $port connect $port_net
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [scan_output_net $block $last]
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

proc remove_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}
