read_db $::env(SCAN_DIR)/$::env(BLOCK).odb
write_verilog $::env(SCAN_DIR)/$::env(BLOCK).v

# CHAIN LISTS
# A header line gives the chain and its length, and one indented line per
# flop follows. Any other line, or a flop count that differs from the header,
# stops the check.
proc read_chains { file_name } {
  set chains {}
  set chain ""
  set stream [open $file_name r]
  set number 0
  while { [gets $stream line] >= 0 } {
    incr number
    if { [regexp {^chain (\d+) length (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]$} $line \
            -> chain length first last] } {
      if { $first != $chain || $last != $chain || [dict exists $chains $chain] } {
        utl::error FLW 901 "$file_name:$number: chain $chain is listed twice or on other ports."
      }
      dict set chains $chain length $length
      dict set chains $chain flops {}
    } elseif { $chain != "" && [regexp {^  (\S+)$} $line -> flop] } {
      dict with chains $chain {
        lappend flops $flop
      }
    } else {
      utl::error FLW 902 "$file_name:$number: line not understood: $line"
    }
  }
  close $stream
  if { [dict size $chains] == 0 } {
    utl::error FLW 903 "$file_name lists no chain."
  }
  dict for {chain entry} $chains {
    set count [llength [dict get $entry flops]]
    if { [dict get $entry length] < 1 || $count != [dict get $entry length] } {
      utl::error FLW 904 "$file_name: chain $chain has length [dict get $entry length] but $count flops."
    }
  }
  return $chains
}

set own_chains [read_chains $::env(SCAN_DIR)/chains.txt]
set part_master ""
if { [info exists ::env(PART_MASTER)] && $::env(PART_MASTER) != "" } {
  set part_master $::env(PART_MASTER)
  set part_chains [read_chains $::env(PART_CHAINS)]
}

# PORT TRACING
# The flow puts input, output, wire and hold buffers on the scan nets. The
# trace passes through them and stops at the first other cell or port.
proc is_buffer { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]] }]
}

proc buffer_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    if { ($direction == "input" && [$iterm isInputSignal])
         || ($direction == "output" && [$iterm isOutputSignal]) } {
      return $iterm
    }
  }
  utl::error FLW 905 "Buffer [$inst getName] has no $direction pin."
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [[buffer_pin $inst output] getNet]
      if { $output == "NULL" } {
        utl::error FLW 906 "Buffer [$inst getName] on net [$net getName] drives nothing."
      }
      lappend loads {*}[net_loads $output]
    } else {
      lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] != "INPUT" } {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set input [[buffer_pin $inst input] getNet]
      if { $input == "NULL" } {
        utl::error FLW 907 "Buffer [$inst getName] on net [$net getName] has no input."
      }
      return [net_driver $input]
    }
    return [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  utl::error FLW 908 "Net [$net getName] has no driver."
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 909 "Port $name is missing or unconnected."
  }
  return [$bterm getNet]
}

# CHAIN LENGTHS
# A port chain that enters a partition must leave the same instance from the
# same chain's scan_out, and takes that chain's length from the partition's
# list. Every other chain must start and end at the first and last flop of its
# entry in the block's own list.
set block [ord::get_db_block]
set port_chains 0
while { [$block findBTerm "scan_in\[$port_chains\]"] != "NULL" } {
  incr port_chains
}
if { $port_chains == 0 } {
  utl::error FLW 910 "[$block getName] has no scan_in port."
}
dict for {chain entry} $own_chains {
  if { $chain >= $port_chains } {
    utl::error FLW 911 "Chain $chain is listed, but scan_in has $port_chains bits."
  }
}

set reached {}
set report [open $::env(SCAN_DIR)/lengths.txt w]
for { set chain 0 } { $chain < $port_chains } { incr chain } {
  set loads [net_loads [port_net $block "scan_in\[$chain\]"]]
  if { [llength $loads] != 1 } {
    utl::error FLW 912 "scan_in\[$chain\] reaches [llength $loads] cells or ports: $loads"
  }
  lassign [lindex $loads 0] load_inst load_pin
  lassign [net_driver [port_net $block "scan_out\[$chain\]"]] driver_inst driver_pin

  set load_master [expr { $load_inst == "port" ? "" : [[[$block findInst $load_inst] getMaster] getName] }]
  if { $part_master != "" && $load_master == $part_master } {
    if { [dict exists $own_chains $chain] } {
      utl::error FLW 913 "Chain $chain enters $load_inst but is also in the block's own list."
    }
    if { ![regexp {^scan_in\[(\d+)\]$} $load_pin -> inner]
         || $driver_inst != $load_inst || $driver_pin != "scan_out\[$inner\]" } {
      utl::error FLW 914 "Chain $chain enters $load_inst/$load_pin but leaves from $driver_inst/$driver_pin."
    }
    if { ![dict exists $part_chains $inner] } {
      utl::error FLW 915 "Chain $chain enters $load_inst chain $inner, which the partition list lacks."
    }
    if { [dict exists $reached "$load_inst $inner"] } {
      utl::error FLW 916 "$load_inst chain $inner is reached from two port chains."
    }
    dict set reached "$load_inst $inner" $chain
    puts $report "chain $chain length [dict get $part_chains $inner length] through $load_inst chain $inner"
  } elseif { $load_inst == "port" || [[[$block findInst $load_inst] getMaster] isBlock] } {
    utl::error FLW 917 "scan_in\[$chain\] reaches $load_inst/$load_pin, which has no chain list."
  } elseif { ![dict exists $own_chains $chain] } {
    utl::error FLW 918 "Chain $chain is in no chain list."
  } else {
    set flops [dict get $own_chains $chain flops]
    if { $load_inst != [lindex $flops 0] || $load_pin != "SI"
         || $driver_inst != [lindex $flops end] || $driver_pin != "QN" } {
      utl::error FLW 921 "Chain $chain runs from $load_inst/$load_pin to $driver_inst/$driver_pin,\
        but its list from [lindex $flops 0] to [lindex $flops end]."
    }
    puts $report "chain $chain length [llength $flops] from $load_inst to $driver_inst"
  }
}
close $report

# PARTITION COVERAGE
if { $part_master != "" } {
  set instances 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $part_master } {
      incr instances
    }
  }
  set expected [expr { $instances * [dict size $part_chains] }]
  if { $instances == 0 || [dict size $reached] != $expected } {
    utl::error FLW 919 "[dict size $reached] of $expected partition chains are reached from the ports."
  }
}
utl::info FLW 920 "Lengths of $port_chains chains written."
