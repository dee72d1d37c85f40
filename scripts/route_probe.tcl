# Route probe: routes only the top nets on the partition pins whose M6 track a
# core M6 strap covers within 2 um of the pin, on a copy of a top database,
# and writes the router's markers. A whole detailed route of the top takes
# hours, and a probe a few minutes, so a supply or pin change near the
# partitions' edges can be judged before it.
#
#   PROBE_DB=build/spb/hold.odb PROBE_OUT=build/probe THREADS=4 \
#     openroad -no_init -exit scripts/route_probe.tcl
#
# It writes PROBE_OUT/pins.txt (the pins), PROBE_OUT/drc.rpt (the markers)
# and ends with PROBE PASS (no marker) or PROBE FAIL. A probe is not a sign-off check: the other
# nets are taken out, so it shows only what these pins cannot reach.
source flow/common/asap7.tcl
source flow/spb/setup.tcl
set_thread_count $::env(THREADS)
set out $::env(PROBE_OUT)
file mkdir $out
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

# Supply straps on M6 and the partitions' M6 signal pins.
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M6" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set reach 2000
set pins {}
set keep {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set on_m6 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [[$geometry getTechLayer] getName] == "M6" } {
          set on_m6 1
        }
      }
    }
    if { !$on_m6 } {
      continue
    }
    set box [$iterm getBBox]
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if { $y0 < [$box yMax] && $y1 > [$box yMin] &&
           $x0 < [$box xMax] + $reach && $x1 > [$box xMin] - $reach } {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set keep [[$iterm getNet] getName] 1
        break
      }
    }
  }
}
set file [open $out/pins.txt w]
puts $file [join $pins "\n"]
close $file
utl::info FLW 701 "[llength $pins] partition pins beside an M6 strap, on [dict size $keep] nets."

foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $keep [$net getName]] } {
    odb::dbNet_destroy $net
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route
detailed_route -output_drc $out/drc.rpt -droute_end_iter 6 -verbose 1
if { ![file exists $out/drc.rpt] } {
  puts "PROBE FAIL: no marker report"
  exit 1
}
set file [open $out/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
if { $markers > 0 } {
  puts "PROBE FAIL: $markers router markers on [dict size $keep] nets"
  exit 1
}
puts "PROBE PASS: 0 router markers on [dict size $keep] nets"
