# The common ECO stage with the top's flow-only timing
# (flow/spb/setup.tcl).
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $out_dir/routed.odb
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
# The extraction is written and read back for each corner, as in the finish
# stage. Straight from extract_parasitics, with both corners loaded, the
# routed database of top-drt-4 read setup +170.4 ps and hold -34.6 ps at SS,
# where its finish stage and sign-off read -31.2 ps and +17.2 ps; the ECO
# then found no setup miss and 349 hold misses.
proc read_extraction { file } {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $file
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}
define_process_corner -ext_model_index 0 X
read_extraction $out_dir/eco_routed.spef
report_stage eco_initial

# REPAIR
# Every cell is recorded first, so that the nets of new, moved and resized
# cells lose their wires and are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

global_route -start_incremental
# The library's slew limit is 320 ps; the buffers take the repair's margin.
source flow/spb/part_outputs.tcl
buffer_partition_outputs [expr { 320.0 * (1.0 - $slew_margin / 100.0) }] BUFx4_ASAP7_75t_R
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# Cells that repair left as they were are locked while the new and resized
# ones are legalized, so that only those move and the other routes stand.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name] &&
       [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $far_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 601 "[dict size $changed] nets routed again."
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
# At most 16 passes, so that a marker the router cannot clear ends the stage
# with the others routed rather than holding it for hours (top-drt-3).
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 16 -save_guide_updates -verbose 1
check_antennas
write_db $out_dir/eco.odb.tmp

# REPORTS
read_extraction $out_dir/eco.spef
report_design_area
report_stage eco
