# The common placement with the top's flow-only timing (flow/spb/setup.tcl)
# and a shorter congestion estimate.
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set corners slow
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_db $out_dir/floorplan.odb
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
top_flow_timing
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $place_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL PLACEMENT
remove_buffers
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# SCAN CHAINS
scan_stitch $scan_chains $scan_first_chain $scan_column $out_dir/scan_chains.txt

# NORTH PORT BUFFERS
# Most north pins lie over the partitions, where the top has no rows, and the
# global router took their wires around the spine's crowded middle through the
# channels and side gaps, up to 460 um behind one buffer that repair had
# legalized far off the route (top-grt-6). A port whose logic lies more than
# 40 um below the spine's top, looking through its port buffer, gets a buffer
# on the spine's top row. Only the stretch along the north channel is then
# unbuffered, and repair buffers the rest inside the spine. The buffers of the
# pins west of the spine are spread over its west half in the pins' order,
# and those east of it over its east half, so that they do not pile up at the
# spine's corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set spine_low [expr { double([tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]) / $dbu }]
set spine_high [expr { double([tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]) / $dbu }]
set spine_top [expr { double([tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]) / $dbu }]
set die_width [expr { double([[$block getDieArea] xMax]) / $dbu }]
set die_top [[$block getDieArea] yMax]
set spine_half [expr { ($spine_high - $spine_low) / 2 - 2.0 }]
set head_depth 40.0
set heads 0

proc lowest_logic { net } {
  global dbu
  set lowest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set ends [list $iterm]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set other [expr { [$iterm isInputSignal] ? "Y" : "A" }]
      set other_net [[$inst findITerm $other] getNet]
      if { $other_net != "NULL" } {
        set ends [concat $ends [$other_net getITerms]]
      }
    }
    foreach end $ends {
      set y [expr { double([lindex [$end getAvgXY] 2]) / $dbu }]
      if { $lowest == "" || $y < $lowest } {
        set lowest $y
      }
    }
  }
  return $lowest
}

foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set net [$bterm getNet]
  if { [$box yMin] < $die_top - $dbu || $net == "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  if { [string match TIE* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]] } {
    continue
  }
  set lowest [lowest_logic $net]
  if { $spine_top - $lowest < $head_depth } {
    continue
  }
  set pin_x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  if { $pin_x < $spine_low } {
    set x [expr { $spine_low + 1.0 + $pin_x / $spine_low * $spine_half }]
  } elseif { $pin_x > $spine_high } {
    set x [expr { $spine_high - 1.0 - ($die_width - $pin_x) / ($die_width - $spine_high) * $spine_half }]
  } else {
    set x [expr { min(max($pin_x, $spine_low + 1.0), $spine_high - 2.0) }]
  }
  set cell [expr { [$bterm getIoType] == "OUTPUT" ? "BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R" }]
  insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x [expr { $spine_top - 1.0 }]] \
    -buffer_name north_head -net_name north_head
  incr heads
}
utl::info FLW 110 "$heads north ports buffered on the spine's top row."

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -skip_buffer_removal

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# CHECKS
check_constraints
check_supplies
check_macros $macro_orientations 0.048

# REPORTS
set reports $out_dir/reports
report_design_area
tee -file $reports/place_timing.txt {report_tns}
tee -append -file $reports/place_timing.txt {report_wns}
tee -append -file $reports/place_timing.txt {report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1}
tee -file $reports/place_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_db $out_dir/placed.odb.tmp

# CONGESTION
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
# Five rounds of rerouting are enough to judge the placement by; the default
# fifty took over an hour on an overflowing top.
tee -file $reports/place_congestion.txt "global_route -allow_congestion -congestion_iterations 5 -verbose -congestion_report_file $reports/place_congestion.rpt"
