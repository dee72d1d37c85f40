set design spb_part

# SYNTHESIS
set clock_period_ps 1111
set synth_flavours {L R}
set synth_blackboxes {}

# Every module keeps its boundary. The FMA lanes map faster as separate
# multiplier, tree and adder modules than flattened, and the timing reports
# then name the unit of each path.
set keep_hierarchy_min_cost 0

# The multiplier pads the CSA tree's rows with zeros. Flattened into the
# multiplier, the tree loses the gates on those constant columns.
set synth_flatten {spb_fma_csa_tree}

# FLOOR PLAN
# Placement repair adds about as many cells as it removes synthesis
# buffers, so the core is sized for the planned 54% on the scan netlist.
set target_utilization 0.54
set core_aspect 0.774
set core_margin 1.08
set macro_halo 2.0
set bank_channel 12.0
set pin_layers {M4 M6}
set macro_orientations {* MY}

# SCAN
set scan_chains 4
set scan_first_chain 0
set scan_column 4.0

# PLACEMENT
# SLVT stays out until the clock tree, where it is spent against the 28%
# limit.
set place_density 0.62
# Cells that the global placer leaves in a bank channel must leave it for
# the rows below the banks, up to 44 um from the channel's north end. At the
# default reach of 27 um, 285 cells stayed unplaced (grt-6).
set legalizer_reach {27 50}
set place_dont_use {*_ASAP7_75t_SL}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_pin clk
set sram_clock_buffer BUFx8_ASAP7_75t_L

# TIMING REPAIR
# Margins over the global route's estimate, each the largest loss that
# part-route-5 showed from that estimate to sign-off on the endpoints near
# its limit, plus 3 ps. Setup lost up to 9.4 ps (SRAM write data) and hold up
# to 7.8 ps on register pins, where a flop and an inverter cross between two
# gated branches of the clock tree.
set setup_margin 13
set hold_margin 11
# Routed slews came out up to 1.49 times their global route slew
# (u_writeback_shuffle/u_data/entry[608]_reg/SI, 190.7 ps at global route
# and 284.9 ps routed, part-route-5), so a pin at the repair's ceiling of
# 208 ps routes to at most 311 ps.
set slew_margin 35

# METAL-FREE ECO
# Routed timing matches sign-off's to 0.01 ps when the SPEF is read before
# and after the SDC, so these aim at sign-off directly. Slew keeps the 224
# ps ceiling that the stage swapped to before.
set eco_setup_margin 5
set eco_hold_target 5
set eco_slew_margin 30

# ROUTING
set signal_layers {M2 M6}
# Clock nets take every signal layer. Held to M4 and above, leaf nets
# detoured round the bank pins and the via stacks, and flops of one leaf
# net came 70 ps apart at FF after global routing.
set clock_layers {M2 M6}
set routing_adjustment 0.25
