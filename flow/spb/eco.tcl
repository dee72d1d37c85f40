# The top's ECO, second session: slew, setup and hold repair in the
# functional mode, with the top's flow-only timing (flow/spb/setup.tcl), on
# the first session's database (flow/spb/eco_shift.tcl), and one incremental
# route for both.
#
# On top-drt-4 (top-eco-1) the repairs met setup and hold in the flow's view,
# but the detailed route ended its first pass with 1,605,168 markers and
# 4,094 nets whose routes broke apart, most of them nets that neither session
# touched, and the router then stopped on signal 11. The top finishes from
# its metal-free ECO instead (flow/spb/vt_eco.tcl); this stage stays for a
# later route of the whole top, and `make eco-spb` runs it.
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $out_dir/eco_shift.odb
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
source flow/spb/eco_common.tcl
read_corners $out_dir/routed.spef
report_stage eco_initial

# REPAIR
# Every cell is recorded first, so that the nets of new, moved and resized
# cells lose their wires and are routed again.
set before [record_cells $block]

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

# The library's slew limit is 320 ps; the buffers take the repair's margin.
source flow/spb/part_outputs.tcl
buffer_partition_outputs [expr { 320.0 * (1.0 - $slew_margin / 100.0) }] BUFx4_ASAP7_75t_R
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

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

# DETAILED ROUTE
# At most 16 passes, so that a marker the router cannot clear ends the stage
# with the others routed rather than holding it for hours (top-drt-3).
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 16 -save_guide_updates -verbose 1
check_antennas
write_db $out_dir/eco.odb.tmp

# REPORTS
define_process_corner -ext_model_index 0 X
read_extraction $out_dir/eco.spef
report_design_area
report_stage eco
