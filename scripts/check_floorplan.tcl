source flow/common/asap7.tcl
source flow/spb_part/setup.tcl
source scripts/utilization.tcl
set odb [expr { [info exists ::env(ODB)] ? $::env(ODB) : "build/spb_part/placed.odb" }]
set chain_file [expr { [info exists ::env(CHAINS)] ? $::env(CHAINS) : "build/spb_part/scan_chains.txt" }]
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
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

proc um { value } {
  global dbu
  return [format %.2f [expr { double($value) / $dbu }]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells, taps and macros over the core, on the placed scan netlist. The plan's
# 54% holds when the figure rounds to it.
set utilization [utilization $block]
verdict utilization [expr { $utilization >= 0.535 && $utilization < 0.545 }] \
  [format "%.2f%% of %.0f um2, plan 54%% (53.5%% to 54.5%%)" [expr { 100 * $utilization }] \
     [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]]

# OUTLINE
set aspect [expr { double([$die dy]) / [$die dx] }]
verdict outline [expr { abs($aspect - $core_aspect) < 0.02 }] \
  [format "%s x %s um, height over width %.3f, plan %.3f" [um [$die dx]] [um [$die dy]] $aspect $core_aspect]

# BANKS
# Four banks in one row along the north edge of the core, from its west
# corner, each mirrored so that its pins face east into its own channel.
set west [lsort -real [lmap inst $macros { [$inst getBBox] xMin }]]
set tops [lsort -unique [lmap inst $macros { [$inst getBBox] yMax }]]
set orientations [lsort -unique [lmap inst $macros { $inst getOrient }]]
verdict bank_count [expr { [llength $macros] == 4 }] "[llength $macros] banks"
verdict bank_orientation [expr { $orientations == "MY" }] "orientations $orientations"
set pitch_m4 [expr { round(0.048 * $dbu) }]
verdict bank_row [expr { [llength $tops] == 1 && [lindex $tops 0] <= [$core yMax] &&
                         [$core yMax] - [lindex $tops 0] < $pitch_m4 && [lindex $west 0] == [$core xMin] }] \
  "bank tops at y = [lmap y $tops { um $y }] um, core top at [um [$core yMax]] um, first bank at x = [um [lindex $west 0]] um"
set bank_width [[[lindex $macros 0] getMaster] getWidth]
set channels {}
set off_plan 0
foreach left [lrange $west 0 end-1] right [lrange $west 1 end] {
  set channel [expr { $right - $left - $bank_width }]
  lappend channels $channel
  if { abs($channel - round($bank_channel * $dbu)) > round(0.054 * $dbu) } {
    incr off_plan
  }
}
verdict bank_channels [expr { [llength $channels] == 3 && $off_plan == 0 }] \
  "channels [lmap c $channels { um $c }] um, plan $bank_channel um"
set facing 1
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMax] != [$box xMax] } {
      set facing 0
    }
  }
}
verdict bank_pins_east $facing "every bank signal pin lies on the bank's east edge"

# KEEP-OUTS
# No cell within the halo of a bank, nor in the channel in front of each
# bank's pin edge.
set halo [expr { round($macro_halo * $dbu) }]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach cell $cells {
    set c [$cell getBBox]
    if { [$c xMin] < [$box xMax] + $halo && [$c xMax] > [$box xMin] - $halo &&
         [$c yMin] < [$box yMax] + $halo && [$c yMax] > [$box yMin] - $halo } {
      incr intruders
    }
  }
}
verdict halos [expr { $intruders == 0 }] "$intruders cells within $macro_halo um of a bank"
set strips 0
set strip_cells 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if { [$b xMin] >= [$box xMax] && [$b xMin] <= [$box xMax] + 2 * $halo &&
         [$b xMax] - [$b xMin] >= round(($bank_channel - 2 * $macro_halo - 0.432) * $dbu) &&
         [$b yMin] <= [$box yMin] && [$b yMax] >= [$box yMax] } {
      incr strips
      foreach cell $cells {
        set c [$cell getBBox]
        if { [$c xMin] < [$b xMax] && [$c xMax] > [$b xMin] && [$c yMin] < [$b yMax] && [$c yMax] > [$b yMin] } {
          incr strip_cells
        }
      }
      break
    }
  }
}
verdict channels_empty [expr { $strips == [llength $macros] && $strip_cells == 0 }] \
  "$strips of [llength $macros] banks have a cell-free channel at their pin edge, $strip_cells cells inside"

# PINS
# Every signal pin on the east edge, on M4 or M6. The load-store port takes
# the north end; the shuffle pins sit in the middle third of the edge.
set off_edge 0
set layers {}
set positions {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box xMax] != [$die xMax] || [$box xMin] < [$die xMax] - $dbu } {
        incr off_edge
      }
      dict set layers [[$box getTechLayer] getName] 1
      dict set positions [$bterm getName] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
}
verdict pin_side [expr { $off_edge == 0 }] "$off_edge of [dict size $positions] signal pins off the east edge"
verdict pin_layers [expr { [lsort [dict keys $layers]] == [lsort $pin_layers] }] "layers [lsort [dict keys $layers]]"

proc pins_of { pattern } {
  global positions
  return [dict filter $positions key $pattern]
}
proc lowest { pins } {
  return [tcl::mathfunc::min {*}[dict values $pins]]
}
proc highest { pins } {
  return [tcl::mathfunc::max {*}[dict values $pins]]
}
set load_store [pins_of ls_*]
set others [dict filter $positions script { name y } { expr { ![string match ls_* $name] } }]
verdict load_store_north [expr { [lowest $load_store] > [highest $others] }] \
  "load-store from [um [lowest $load_store]] to [um [highest $load_store]] um, others below [um [highest $others]] um"
set shuffle [pins_of shf_*]
set middle [expr { ([lowest $shuffle] + [highest $shuffle]) / 2.0 }]
verdict shuffle_middle [expr { abs($middle - [$die dy] / 2.0) < [$die dy] / 6.0 }] \
  "shuffle pins centred at [um $middle] um on an edge of [um [$die dy]] um"
set ordered 1
foreach bus {op_data op_const shf_in_data shf_out_data ls_in_data ls_out_data ls_out_tag ls_in_tag rel_tag} {
  set bits [dict filter $positions key "$bus\\\[*"]
  set previous ""
  for { set i 0 } { [dict exists $bits "$bus\[$i\]"] } { incr i } {
    set y [dict get $bits "$bus\[$i\]"]
    if { $previous != "" && $y >= $previous } {
      set ordered 0
      puts "  $bus\[$i\] at [um $y] um is not south of bit [expr { $i - 1 }]"
    }
    set previous $y
  }
}
verdict bus_order $ordered "every bus runs from bit 0 in the north"

# LAYERS
# Signals on M1 to M6 in the flow's settings and the sign-off limits; supply
# pins and straps no higher than M6.
set limits [open signoff/spb_part.limits.toml]
regexp {top_layer *= *"(M[0-9])"} [read $limits] -> limit_layer
close $limits
set top_signal [lindex $signal_layers end]
verdict signal_layers [expr { $top_signal == $limit_layer && [lindex $clock_layers end] == $limit_layer }] \
  "flow signal layers $signal_layers, clock layers $clock_layers, limit $limit_layer"
set highest_supply 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        continue
      }
      set highest_supply [expr { max($highest_supply, [[$box getTechLayer] getRoutingLevel]) }]
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict supply_layers [expr { $highest_supply <= 6 && [dict keys $supply_pins] == "M6" }] \
  "supply wires up to M$highest_supply, supply pins on [dict keys $supply_pins]"

# SCAN
# Every flop is a scan flop, and the chains run from scan_in[i] to
# scan_out[i] with lengths within one of each other, as recorded in the
# chain file.
set plain 0
set scan {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] } {
    incr plain
  } elseif { [string match SDF* $master] } {
    dict set scan [$inst getName] $inst
  }
}
verdict scan_flops [expr { $plain == 0 }] "[dict size $scan] scan flops, $plain plain flops"

set recorded {}
set file [open $chain_file]
foreach line [split [read $file] \n] {
  if { [regexp {^chain ([0-9]+)} $line -> chain] } {
    dict set recorded $chain {}
  } elseif { [regexp {^  (\S+)} $line -> name] } {
    dict lappend recorded $chain $name
  }
}
close $file

# Repair may have buffered the chain nets, so a chain is traced through
# buffers from each flop's QN to the next SI.
proc loads_through_buffers { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend loads {*}[loads_through_buffers $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driven_from { net source } {
  while { $net != $source } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set lengths {}
set traced_total 0
set matches 1
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set ends 0
  while { 1 } {
    set next ""
    foreach iterm [loads_through_buffers $net] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        set next [$iterm getInst]
      }
    }
    if { $next == "" } {
      set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      set ends [driven_from $out_net $net]
      break
    }
    lappend order [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  if { !$ends || ![dict exists $recorded $chain] || [dict get $recorded $chain] != $order } {
    set matches 0
  }
  lappend lengths [llength $order]
  incr traced_total [llength $order]
}
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
verdict scan_chains [expr { $matches && $traced_total == [dict size $scan] && $spread <= 1 }] \
  "lengths $lengths for [dict size $scan] scan flops, each from scan_in to scan_out as in the chain file: $matches"

set enable [$block findNet scan_en]
set free 0
foreach {name inst} $scan {
  if { ![driven_from [[$inst findITerm SE] getNet] $enable] } {
    incr free
  }
}
verdict scan_enable [expr { $free == 0 }] "$free scan flops without scan_en"

if { $failures > 0 } {
  puts "FLOOR PLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOOR PLAN CHECK PASS"
