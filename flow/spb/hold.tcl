source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners $::env(CORNER)
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# With one corner loaded, axi_clk's latency is that corner's alone, so its
# holds from core_clk are timed here as sign-off times them. The slow corner
# runs first, on the global route, and the fast one on its result.
read_db $::env(HOLD_FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
top_flow_timing 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set far_displacement {160 130}

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $reports/hold_${corners}_congestion.rpt
estimate_parasitics -global_routing
report_stage hold_${corners}_initial

# HOLD REPAIR
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
detailed_placement -max_displacement $far_displacement
global_route -end_incremental -congestion_report_file $reports/hold_${corners}_congestion.rpt
estimate_parasitics -global_routing
check_placement
global_connect

# CHECKS
check_constraints
check_supplies

# REPORTS
report_design_area
report_stage hold_${corners}
write_db $::env(HOLD_TO)
