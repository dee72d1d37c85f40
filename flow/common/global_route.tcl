source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $out_dir/cts.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing

# CONSTRAINTS
# The SDC picks the ports' reference register by the mean clock arrival, so
# it is read on the routed estimate, as sign-off reads it on the SPEF (see
# cts.tcl).
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
estimate_parasitics -global_routing
report_stage global_route_initial

# REPAIR
# Nets that the repair touches are routed again when the round ends, and some
# then detour, so a second round repairs what the new routes broke.
for { set round 0 } { $round < 2 } { incr round } {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  detailed_placement -max_displacement $legalizer_reach
  # OpenROAD can stop inside an incremental maze route (GRT-0183, heap
  # underflow on a clock net). Every net is then routed again from scratch.
  if { [catch { global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt } message] } {
    utl::warn FLW 401 "Incremental global route failed ($message), routing every net again."
    global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt
  }
  estimate_parasitics -global_routing
  report_stage global_route_round$round
}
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
