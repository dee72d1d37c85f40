set design spb

# SYNTHESIS
# The partitions are hardened apart and enter the top as black boxes.
set clock_period_ps 1111
set synth_flavours {L R}
set synth_blackboxes {spb_part}
set keep_hierarchy_min_cost 0
set synth_flatten {}

# PARTITION VIEWS
# The stages up to the detailed route read the partition's early views
# (PART_VIEWS, mk/flow.mk), and the later ones its final views.
set part_views build/spb_part/views
if { [info exists ::env(PART_VIEWS)] } {
  set part_views $::env(PART_VIEWS)
}
lappend macro_lefs $part_views/spb_part.lef
set block_libs [dict create \
  slow $part_views/spb_part_slow.lib \
  fast $part_views/spb_part_fast.lib \
  typical $part_views/spb_part_typical.lib]
set block_gds [list build/spb_part/final/spb_part.gds]

# FLOOR PLAN
# The spine is sized for the top's cells at this density, but no narrower
# than the planned 42 um and no wider than the outline leaves. The east and
# west gaps are fixed, and the 4:3 outline then sets the three horizontal
# channels.
set spine_density 0.45
set spine_min_width 42.0
set side_gap 6.0
set channel_limit 12.0
set core_margin 1.08
set macro_halo 2.0
set partition_halo 1.5
set pin_layers {M5 M7}
# The north pins' share of the edge, in um: each layer's pins then lie about
# 0.4 um apart, six M7 tracks or eight M5 tracks.
set north_pin_pitch 0.2
set macro_orientations {u_part0 R0 u_part1 R0 u_part2 MY u_part3 MY * MY}

# SCAN
# Chains 0 to 15 run inside the partitions; the top's own four follow.
set scan_chains 4
set scan_first_chain 16
set scan_column 4.0

# PLACEMENT
# The rows are in the spine alone (flow/spb/floorplan.tcl), and the cells fill
# 44% of them. At 0.45, with rows in the north channel too, wirelength rose by
# a fifth and the channel overflowed (top-place-6). At 0.68 the placer
# diverged and kept a snapshot with 22% overflow (top-drt-6), so the
# legalizer packed the spine's narrow middle beside the constant banks, and
# the clock tree took it to 0.67 of its rows, where the route's last markers
# lay. With the density penalty raised more slowly (place_phi) the placer
# converges; at 0.60 the 5 um bins over 70% of their rows fall from 75 to 31
# and the middle from 0.60 to 0.58, for 1% more wirelength at the placement's
# global route.
set place_density 0.60
set place_phi 1.02
set place_dont_use {*_ASAP7_75t_SL}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_pin clk

# CLOCK TREE LEAVES
# The builder gave one leaf net a register 64 um from its buffer, with
# 95.7 ps of clock slew at TT (top-drt-1). Registers farther than this from
# their leaf buffer get a copy of it beside them.
set leaf_reach 30.0

# TIMING REPAIR
# Routed slews read up to 1.36 times their global route estimates in the
# partition (part-route-5), so slew is repaired 30% under the limit, as
# there. Without a margin, 571 pins of top-drt-1 were over 320 ps at SS.
# The pin and port targets are the global route's slews at which the
# partition pins and the long input ports get a buffer of their own
# (flow/spb/global_route.tcl).
set setup_margin 5
set hold_margin 8
set slew_margin 30
set part_pin_target 140.0
set long_port_target 110.0

# FLOW-ONLY TIMING
# The stage scripts call this after flow/common/scan_timing.tcl, every time
# the SDC is read, and the hold stage calls it with one corner loaded and
# hold from core_clk into axi_clk kept.
# Sign-off holds scan_en by case analysis in each mode, so its wires into the
# partitions need no setup timing, which the partitions' views put at about
# 670 ps; they keep their hold check.
# With both corners in one session, axi_clk takes the slow corner's latency up
# to its divider at the fast one too, and reached its registers 140 ps after
# core_clk's at FF, against 10 ps at SS (top-cts-1). Hold repair then put chains
# of up to 30 buffers on paths from core_clk into axi_clk, which broke setup
# at SS. Those holds are repaired in the hold stage instead, which times one
# corner a session, as sign-off does. Left to sign-off, they missed by
# 106.7 ps at SS (top-drt-1), since axi_clk's registers are clocked up to
# 225 ps after the status counters that feed them.
proc top_flow_timing { {axi_hold 0} } {
  set_false_path -setup -from [get_ports scan_en] -to [get_pins u_part*/scan_en]
  if { !$axi_hold } {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  }
}

# ROUTING
# At 0.25 the global router found the spine's middle full and sent long top
# nets round through the channels and side gaps, such as a release tag over
# 513 um to its north pin, after 33 congestion rounds (top-grt-6). At 0.15 it
# needed four rounds and under a minute (top-grt-10).
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set routing_adjustment 0.15
