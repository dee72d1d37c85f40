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
global_placement -timing_driven -routability_driven -density $place_density -max_phi_coef $place_phi -skip_io

# TIE CELLS
# Synthesis gave the top one tie-low cell, in u_ingress, whose net reached 80
# partition pins, 20 on each partition's edge between the signal pins. Its
# tree ran along those pins' M6 tracks and shorted with the pins beside them
# and with the partitions' blockage, and the detailed route of top-drt-3 kept
# about 60 M6 markers there from its twelfth iteration on. Every input gets a
# tie cell of its own beside it, as in the partition.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [[[lindex [get_lib_cells */$cell] 0] liberty_library] name]
  repair_tie_fanout $library/$cell/$port
}

# SCAN CHAINS
scan_stitch $scan_chains $scan_first_chain $scan_column $out_dir/scan_chains.txt

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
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
