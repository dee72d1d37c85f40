source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners $::env(CORNER)
set mode $::env(MODE)
set session ${mode}_$corners
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# With one corner loaded, axi_clk's latency is that corner's alone, so its
# holds from core_clk are timed here as sign-off times them, and the SDC
# picks the ports' reference register by the mean clock arrival at this
# corner alone (/opt/signoff/sdc.tcl), as sign-off's session does.
#
# In shift mode the AXI4-Lite inputs count from core_clk's mean arrival,
# which reaches its registers earlier than axi_clk's, and top-drt-4 missed
# hold there by 38.1 ps at SS and 13.0 ps at FF (axi_araddr to
# u_axi/ar_word). scan_en is left free in that mode: OpenSTA passes no clock
# edge through a clock gate whose test enable is held at 1, and every
# register behind one, those of u_axi among them, would go untimed.
read_db $::env(HOLD_FROM)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set far_displacement {160 130}

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $reports/hold_${session}_congestion.rpt
estimate_parasitics -global_routing

# CONSTRAINTS
# Read on the global route's estimate, as sign-off reads its SDC on the
# SPEF, so that the ports' reference register is the one that sign-off
# picks; in the partition the SDC read before any wire picked one 28 ps
# earlier (part-route-5).
set ::clock_tree_built 1
if { $mode eq "shift" } {
  read_constraints $::env(SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  # In shift mode at FF, release-3's route took up to 18.3 ps of hold from
  # the AXI4-Lite inputs between this stage's global route and the routed
  # database (axi_awaddr[9] to u_axi/aw_word[7], +10.0 to -8.3 ps), against
  # at most 5.6 ps on register paths and 3.5 ps on functional-mode inputs,
  # which the stage's 8 ps margin covers. Their capture registers take
  # core_clk through the divider's and their own clock gates, whose routed
  # wires move them against the ports' reference register. This session
  # repairs those inputs 12 ps earlier than the shift SDC takes them, 20 ps
  # of margin in all. On release-3's hold database it found 67 endpoints and
  # made 105 hold buffers, all legalized (a 15 ps probe on every shift-mode
  # input found 160 endpoints and stopped on 7 buffers that found no row).
  # Sign-off reads the shift SDC as written.
  if { $corners eq "fast" } {
    set axi_inputs [get_ports axi_* -filter "direction == input"]
    set axi_inputs [delete_from_list $axi_inputs [get_ports axi_rst_n]]
    set_input_delay {*}[at_mean_arrival core_clk] -min -12 $axi_inputs
    utl::info FLW 690 "[llength $axi_inputs] AXI4-Lite inputs repaired 12 ps earlier than the shift SDC takes them."
  }
} else {
  read_constraints $::env(SDC)
  source flow/common/scan_timing.tcl
  top_flow_timing 1
}
estimate_parasitics -global_routing
report_stage hold_${session}_initial

# REPAIR
# The functional session at SS repairs slew and setup too. With both corners
# loaded the shuffle's worst path read +5.9 ps, and with the slow corner
# alone -4.5 ps, as sign-off read -0.8 ps on the same path in top-drt-1.
# The legalization and new routes after a pass took shift-mode hold at FF
# from 8.0 to 4.0 ps (release-1), so a second pass repairs what they moved.
# At 11 ps, the partition's loss from global route to routed (part-route-5)
# and 3 ps, the functional session at FF found 439 endpoints to repair
# against 98 at 8 ps, and had not ended after 18 minutes (release-2); each
# hold buffer is routed again at once in the incremental global route.
set hold_stage_margin $hold_margin

# PARTITION PINS, ONCE MORE
# Each session routes every net again, and a partition pin's net can come
# out slower than it read when the global route stage buffered the pins
# over the target (flow/spb/part_pins.tcl): u_part2's scan_in[1] read
# 183.5 ps on release-3's global route, 177.4 ps on its hold database and
# 322.9 ps routed. A session of its own buffers such pins again, on the
# hold buffers' routes, ahead of the slew session. As in the global route
# stage, a repair in the session that made the buffers in the database
# stops on the parasitics' state (EST-0104), so the slew session repairs
# the nets that they split.
if { $mode eq "pins" } {
  source flow/spb/eco_common.tcl
  source flow/spb/part_pins.tcl
  set block [ord::get_db_block]
  set before [record_cells $block]
  buffer_partition_outputs $part_pin_target BUFx4_ASAP7_75t_R part_out_late
  buffer_partition_inputs $part_pin_target BUFx4_ASAP7_75t_R part_in_late
  legalize_changed $block $before $far_displacement
  global_route -congestion_iterations 100 -congestion_report_file $reports/hold_${session}_congestion.rpt
  estimate_parasitics -global_routing
  report_stage hold_${session}_pins
} else {
  global_route -start_incremental
}
if { $session eq "func_slow" } {
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
}
# SLEW
# Each session routes every net again, and slew is repaired in the first
# alone: part_op_data[47] left it under 224 ps and reached 336.3 ps on the
# stage's database and 388.8 ps routed (release-3). The last session
# repairs slew at SS once more, and the setup that its buffers take, with
# the hold buffers kept.
if { $mode eq "slew" } {
  repair_design -slew_margin $slew_margin
  detailed_placement -max_displacement $far_displacement
  global_route -end_incremental -congestion_report_file $reports/hold_${session}_congestion.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal
  detailed_placement -max_displacement $far_displacement
  global_route -end_incremental -congestion_report_file $reports/hold_${session}_congestion.rpt
  estimate_parasitics -global_routing
}
for { set pass 0 } { $pass < [expr { $mode in {pins slew} ? 0 : 2 }] } { incr pass } {
  if { $pass > 0 } {
    global_route -start_incremental
  }
  # The repair legalizes its buffers as it goes, each within 500 sites and
  # 100 rows. Beside the AXI4-Lite pins that left six shift-mode hold
  # buffers unplaced at FF and stopped the session (DPL-0036, release-5),
  # so such a stop is taken here and the buffers are legalized over the
  # stage's far displacement below.
  if { [catch { repair_timing -hold -hold_margin $hold_stage_margin -max_buffer_percent 5 } message] } {
    if { ![string match "*DPL-0036*" $message] } {
      error $message
    }
    utl::warn FLW 692 "Hold repair stopped on its own legalization ($message); its buffers are legalized over $far_displacement um."
  }
  detailed_placement -max_displacement $far_displacement
  global_route -end_incremental -congestion_report_file $reports/hold_${session}_congestion.rpt
  estimate_parasitics -global_routing
  report_stage hold_${session}_pass$pass
}
check_placement
global_connect

# CHECKS
if { $mode eq "func" } {
  check_constraints
}
check_supplies

# REPORTS
report_design_area
report_stage hold_${session}
write_db $::env(HOLD_TO)
