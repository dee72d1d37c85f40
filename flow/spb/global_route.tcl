# The common global route stage with the top's flow-only timing
# (flow/spb/setup.tcl), and no hold repair: each hold buffer made the
# incremental route look for the nets near every congested spot again
# (FastRouteCore::findNetsNearPosition), and the first round's hold pass had
# not ended after 35 minutes (top-grt-1). The clock tree stage and the hold
# stage (flow/spb/hold.tcl) repair hold.
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $out_dir/cts.odb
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

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_initial

# REPAIR
# Nets that the repair touches are routed again when the round ends, and some
# then detour, so a second round repairs what the new routes broke.
for { set round 0 } { $round < 2 } { incr round } {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  detailed_placement -max_displacement $far_displacement
  # OpenROAD can stop inside an incremental maze route (GRT-0183, heap
  # underflow on a clock net). Every net is then routed again from scratch.
  if { [catch { global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt } message] } {
    utl::warn FLW 401 "Incremental global route failed ($message), routing every net again."
    global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt
  }
  estimate_parasitics -global_routing
  report_stage global_route_round$round
}

# PARTITION PINS AND LONG INPUT PORTS
# Buffers at the partitions' slow pins (flow/spb/part_pins.tcl) and on the
# long runs of the north input ports (flow/spb/port_buffers.tcl), picked on
# the global route's parasitics. The routed ECO picked them after the route,
# from 200 ps at the pins and 180 ps at the ports. On top-drt-6, every pin
# over 200 ps routed had read at least 153.1 ps (outputs) and 191.8 ps
# (inputs) on its global route, and every port over 180 ps routed at least
# 116.5 ps, up to 1.9 times less (ls1_in_tag[5], 230.9 against 444.8 ps).
source flow/spb/eco_common.tcl
source flow/spb/part_pins.tcl
source flow/spb/port_buffers.tcl
set long_inputs [long_input_ports $long_port_target]
set block [ord::get_db_block]
set before [record_cells $block]
buffer_partition_outputs $part_pin_target BUFx4_ASAP7_75t_R
buffer_partition_inputs $part_pin_target BUFx4_ASAP7_75t_R
buffer_long_inputs $long_inputs BUFx4_ASAP7_75t_R 3.0
legalize_changed $block $before $far_displacement

# The buffers are made in the database after the repair, and every net is
# routed again. Before it, the repair that followed stopped on the
# parasitics' state (EST-0104), with the nets routed either way; the hold
# stage's first session repairs the nets that the buffers split.
global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_buffered

check_placement
global_connect

# CHECKS
check_constraints
check_supplies
tee -file $reports/global_route_antennas.txt {check_antennas}

# REPORTS
report_design_area
report_stage global_route
write_db $out_dir/global_route.odb.tmp
