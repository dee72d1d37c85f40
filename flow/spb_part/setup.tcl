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
# The hold margin covers the few ps that flat timing reads worse inside the
# partition than the partition alone.
set setup_margin 5
set hold_margin 8
# The routed slews of drt-4 came out up to 20% above the global route's on
# the same pins. With the port buffers beside their pins, the long nets from
# the logic to the output buffers came out up to 36% above (output302/A,
# 247 ps at global route and 335 ps routed, part-route-4), and the pins over
# 270 ps routed read 1.07 to 1.36 times their global route slew; repair aims
# 30% under the limit.
set slew_margin 30

# ROUTING
set signal_layers {M2 M6}
# Clock nets take every signal layer. Held to M4 and above, leaf nets
# detoured round the bank pins and the via stacks, and flops of one leaf
# net came 70 ps apart at FF after global routing.
set clock_layers {M2 M6}
set routing_adjustment 0.25
