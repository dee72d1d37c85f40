# The top's ECO, second session: partition pin buffers, slew, setup and hold
# repair in the functional mode, with the top's flow-only timing
# (flow/spb/setup.tcl), on the first session's database
# (flow/spb/eco_shift.tcl), and one incremental route for both.
#
# On this router the incremental detailed route is a route of the whole top:
# its first pass found 26,043 markers in 17 minutes, as from nothing, and the
# whole takes about four hours at 8 threads (top-eco-3). On top-drt-4 the
# first try ended its first pass with 1,605,168 markers and 4,094 nets whose
# routes broke apart, most of them nets that neither session touched, and
# the router then stopped on signal 11 (top-eco-1); with the nets of the
# changed cells' neighbours routed again as well, the first pass ran clean
# (top-eco-3); with more changes it stopped on a pin without an access point
# (top-eco-4), so every net is now routed from its guides. `make eco-spb`
# runs it.
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# The SPEF is read before the SDC and again after it, as in sign-off's
# timing sessions and flow/spb/vt_eco.tcl: the SDC picks the ports'
# reference register by the mean clock arrival, with the wires.
source flow/spb/eco_common.tcl
read_db $out_dir/eco_shift.odb
read_corners $out_dir/routed.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
top_flow_timing
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Repair buffers long wires along their Steiner trees, which cross the
# partitions where there are no rows, and the legalizer's default reach of
# 27 um left some of them unplaced (DPL-0036, top-grt-5). They may move as
# far as the nearest spine row.
set far_displacement {160 130}
set block [ord::get_db_block]

# PARASITICS
read_corners $out_dir/routed.spef
report_stage eco_initial
# The input ports whose nets are long (flow/spb/port_buffers.tcl), picked on
# the routed extraction before any repair; they are buffered after the
# partition pins. On top-drt-6's route the target of 180 ps picks 42 of
# u_part1's load-store inputs (up to 444.8 ps) and 9 fill and AXI4-Lite
# inputs (up to 200.2 ps); the library's limit is 320 ps.
source flow/spb/port_buffers.tcl
set long_inputs [long_input_ports 180.0]
utl::info FLW 629 "[llength $long_inputs] input ports over 180 ps: [lrange $long_inputs 0 4]"

# REPAIR
# Every cell is recorded first, so that the nets of new, moved and resized
# cells lose their wires and are routed again.
set before [record_cells $block]

# The global route stage's layer adjustment (flow/spb/setup.tcl).
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -start_incremental
# The first session's nets have lost their wires already. Each is taken off
# one pin and put back, so that the incremental global route counts it as
# changed.
set shift_nets [read_net_names $out_dir/eco_shift_nets.txt]
# The nets of the route stage's last markers are routed again too.
set marker_nets [marker_net_names $reports/route_drc.rpt]
set rerouted {}
foreach name [lsort -unique [concat $shift_nets $marker_nets]] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 602 "Net $name is not in the database."
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm != "" } {
    $iterm disconnect
    $iterm connect $net
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
utl::info FLW 603 "[llength $shift_nets] nets from the first session and [llength $marker_nets] with the route's markers are routed again."

# Setup and hold first, on the routed extraction, which describes every net
# as it stands.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# Then the partition pins (flow/spb/part_pins.tcl), still on the extraction.
# The view read the staging registers' slew about 1.25 times lower than the
# flat run (336 against 420 ps, top-vt-3 and flat-5), so an output net is
# buffered from 200 ps on its loads; an input pin is buffered from 200 ps at
# the pin, since the partition's own wire to its input buffer lies beyond
# it. On routed.odb this picks 237 output nets and 235 input pins, up to
# 591 ps at u_part1/op_valid.
source flow/spb/part_pins.tcl
buffer_partition_outputs 200.0 BUFx4_ASAP7_75t_R
buffer_partition_inputs 200.0 BUFx4_ASAP7_75t_R
# The long input ports' buffers move to the middle of their runs, 3 um clear
# of the macros (flow/spb/port_buffers.tcl).
buffer_long_inputs $long_inputs BUFx4_ASAP7_75t_R 3.0
# repair_design judges the nets that the buffers split, which the extraction
# no longer describes, so it runs on placement estimates for every net; with
# the extraction alone its new nets had no parasitics (EST-0027, top-eco-3).
# The library's slew limit is 320 ps; the buffers take the repair's margin.
# The pin buffers only add delay before a hold check; setup after them is
# reported here and judged on the new route's extraction.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
report_stage eco_repaired

legalize_changed $block $before $far_displacement
check_placement
global_connect

set changed [changed_nets $block $before]
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# The nets of cells beside a changed one are routed again too; each is taken
# off one pin and put back, so that the global route counts it as changed.
set neighbours 0
dict for {name net} [neighbour_nets $block $before 1.0] {
  if { [dict exists $changed $name] } {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm != "" } {
    $iterm disconnect
    $iterm connect $net
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr neighbours
}
utl::info FLW 601 "[dict size $changed] changed nets and $neighbours nets of their neighbours routed again."
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Every net of two pins or more needs guides, since the detailed route
# routes no net without them and reports nothing. In top-eco-5 the 98 nets
# of the shift session (flow/spb/eco_shift.tcl), whose wires that session
# took off, kept no guides through the incremental global route, though
# each was taken off one pin and put back; 53 of them stayed unrouted, and
# sign-off found them open. The whole top is routed again below in any
# case, so a full global route gives every net its guides, with the global
# route stage's settings; without the layer adjustment, which this session
# had left out, it had not ended after 15 minutes.
proc unguided_nets { block } {
  set names {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
    if { $pins >= 2 && [llength [$net getGuides]] == 0 } {
      lappend names [$net getName]
    }
  }
  return $names
}
set unguided [unguided_nets $block]
utl::info FLW 606 "[llength $unguided] nets without guides after the incremental global route[expr { [llength $unguided] ? ": [lrange $unguided 0 4]" : "" }]."
# Every other signal and clock net loses its wires, ahead of the full
# global route. The router routes the whole top again in any case
# (top-eco-3), and with the old wires in place it stopped 4 s into its
# first pass on a pin that the ECO did not touch,
# u_shuffle/u_staging/buffer_data[165]_reg/SE without an access point
# (DRT-1231), once with the changed cells' nets alone (top-eco-2) and once
# with their neighbours' as well and 472 partition pin buffers (top-eco-4).
# top-drt-4, routed from its guides alone, met no such pin.
# In top-eco-6 the wires went after the full global route, which then
# routed 6,252 nets around the wires of all the others and took 34 rounds
# against overflow: it sent 63 nets from output buffers in the spine to
# their north pins round the south and west edges of the die, 52 of them
# ls1_out_data (577 um of guides for 204 um between the pins); setup missed
# by 792 ps there at sign-off, and 58 output buffers drove up to 145 fF.
# Without the old wires the full global route sees the resources that the
# route stage saw.
set cleared 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 605 "$cleared more nets lose their wires and are routed from their guides."
if { ![info exists ::env(ECO_FULL_GRT)] || $::env(ECO_FULL_GRT) } {
  global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/eco_congestion.rpt
  set unguided [unguided_nets $block]
}
if { [llength $unguided] } {
  utl::error FLW 607 "[llength $unguided] nets have no guides: [lrange $unguided 0 9]"
}
# No net's guides may run over 200 um beyond the half perimeter of its pins
# (flow/spb/eco_common.tcl): top-eco-6's detours ran 270 to 374 um beyond
# them, and this check stops on those 63 nets on its database.
set detours [detoured_nets $block 200.0]
if { [dict size $detours] } {
  utl::error FLW 609 "[dict size $detours] nets have guides over 200 um beyond their pins: [lrange [dict keys $detours] 0 9]"
}
if { [info exists ::env(ECO_STOP_AFTER_GRT)] } {
  utl::info FLW 608 "Stopped after the global route (ECO_STOP_AFTER_GRT)."
  exit 0
}

# DETAILED ROUTE
# At most 16 passes, so that a marker the router cannot clear ends the stage
# with the others routed rather than holding it for hours (top-drt-3).
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 16 -save_guide_updates -verbose 1
check_antennas
write_db $out_dir/eco.odb.tmp

# REPORTS
define_process_corner -ext_model_index 0 X
read_extraction $out_dir/eco_session.spef
report_design_area
report_stage eco
