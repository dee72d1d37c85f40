# The top's routed ECO, closing session: shift-mode hold at FF, timed with
# that corner alone, and a detailed route that starts from the routed ECO's
# wires (flow/spb/eco.tcl) and runs until its markers are gone.
#
# Why a session of its own (top-eco-9, on top-drt-6's route):
# - The routed ECO's detailed route stops after its 17th pass
#   (-droute_end_iter 16); it left 9 markers and one short in the spine's
#   middle (u_shuffle/u_crossbar/g_part[3].u_gather), where top-drt-6's
#   route of the same floor plan reached 0 in its 23rd pass. Each pass of
#   that route walks the whole top, so a longer route there costs about four
#   hours; this one starts from a route with 9 markers.
# - Sign-off read shift-mode hold -1.8 ps at FF (axi_wstrb[1] to
#   u_axi/w_strb[1]_reg/D), after the shift-mode session
#   (flow/spb/eco_shift.tcl), which times both corners at once, and the
#   metal-free ECO's shift session (flow/spb/vt_eco_shift.tcl), which found
#   every capture clock cell below the reference already at the fastest
#   flavour; the data path is three BUFx2 of the slowest flavour. Sign-off
#   times one corner a session, and the SDC picks the ports' reference
#   register by the mean clock arrival over the corners loaded
#   (/opt/signoff/sdc.tcl), so this session loads FF alone, as sign-off's
#   FF session does.
#
# Hold buffers are placed beside their pins, and the nets of every new,
# moved or resized cell and of the cells within 1 um of one lose their
# wires (flow/spb/eco_common.tcl), as in the routed ECO, and so do the nets
# of the routed ECO's markers.
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/spb/eco_common.tcl

# The SPEF is read before the SDC and again after it, as in sign-off's
# timing sessions (flow/spb/vt_eco.tcl). scan_en is left free, as in
# flow/spb/eco_shift.tcl, since OpenSTA passes no clock through a gate whose
# test enable is held at 1.
read_db $out_dir/eco.odb
read_corners $out_dir/eco.spef
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
read_corners $out_dir/eco.spef
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set far_displacement {160 130}
set block [ord::get_db_block]
report_stage eco_fix_initial

# REPAIR
# A margin of 5 ps: the metal-free ECO's shift session read this endpoint
# at -1.2 ps where sign-off read -1.8 ps (top-eco-9), and the route below
# moves the wires near each new buffer.
set before [record_cells $block]
global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
report_stage eco_fix_repaired
legalize_changed $block $before $far_displacement
check_placement
global_connect

set changed [changed_nets $block $before]
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# Neighbours' nets and the routed ECO's marker nets are taken off one pin
# and put back, so that the incremental global route counts them as changed.
set rerouted [dict keys [neighbour_nets $block $before 1.0]]
lappend rerouted {*}[marker_net_names $reports/eco_drc.rpt]
set again 0
foreach name [lsort -unique $rerouted] {
  if { [dict exists $changed $name] } {
    continue
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 651 "Net $name is not in the database."
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm != "" } {
    $iterm disconnect
    $iterm connect $net
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr again
}
utl::info FLW 652 "[dict size $changed] changed nets and $again nets of neighbours and markers routed again."
global_route -end_incremental -congestion_report_file $reports/eco_fix_congestion.rpt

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
if { [llength $unguided] } {
  utl::error FLW 653 "[llength $unguided] nets have no guides: [lrange $unguided 0 9]"
}
set detours [detoured_nets $block 200.0]
if { [dict size $detours] } {
  utl::error FLW 654 "[dict size $detours] nets have guides over 200 um beyond their pins: [lrange [dict keys $detours] 0 9]"
}

# DETAILED ROUTE
# From the routed ECO's wires. At most 24 passes, the route stage's limit
# (flow/spb/route.tcl); a marker report every four passes shows where an
# unfinished route stood.
detailed_route -output_drc $reports/eco_fix_drc.rpt -drc_report_iter_step 4 -droute_end_iter 24 \
  -save_guide_updates -verbose 1
check_antennas
write_db $out_dir/eco_fix.odb.tmp

# REPORTS
# The database is written first, since extraction drops the router's
# patches; the report times the new route at FF in shift mode.
define_process_corner -ext_model_index 0 X
read_extraction $out_dir/eco_fix_session.spef
report_design_area
report_stage eco_fix
