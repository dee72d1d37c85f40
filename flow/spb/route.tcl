# The common detailed route stage with the top's flow-only timing
# (flow/spb/setup.tcl), from the hold stage's database.
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $out_dir/hold.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
top_flow_timing

# GUIDES
# The detailed route routes no net without guides and reports nothing, and
# sign-off then finds the net open (top-eco-5). A net whose guides run over
# 200 um beyond the half perimeter of its pins is a detour round the die's
# edges (top-eco-6: 63 nets, 270 to 374 um beyond theirs, and setup missed
# by 792 ps there) and is not routed either (flow/spb/eco_common.tcl).
source flow/spb/eco_common.tcl
set block [ord::get_db_block]
set unguided {}
foreach net [$block getNets] {
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { ![$net isSpecial] && $pins >= 2 && [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] } {
  utl::error FLW 607 "[llength $unguided] nets have no guides: [lrange $unguided 0 9]"
}
set detours [detoured_nets $block 200.0]
if { [dict size $detours] } {
  utl::error FLW 609 "[dict size $detours] nets have guides over 200 um beyond their pins: [lrange [dict keys $detours] 0 9]"
}

# DETAILED ROUTE
# The route stops after 24 passes: in top-drt-3 the passes after the sixteenth
# cleared no marker and took 15 to 28 minutes each. A marker report is written
# every four passes, so that an unfinished route still shows where it stood.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 4 -droute_end_iter 24 \
  -save_guide_updates -verbose 1
tee -file $reports/route_antennas.txt {check_antennas}
write_db $out_dir/routed.odb.tmp

# REPORTS
# The database is written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
