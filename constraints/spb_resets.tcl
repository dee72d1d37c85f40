# ASYNCHRONOUS RESETS
set reset_pins [get_ports {core_rst_n axi_rst_n}]

# Each pin arrives with the core clock edge, counted from the registers' mean
# clock arrival like the other ports. The delay only gives the paths a launch
# clock, so that the synchronizers' first stages are constrained endpoints;
# the bound that holds them is the set_max_delay below. core_clk serves
# axi_rst_n too, since axi_clk is divided from it and shift mode has none.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] 0 $reset_pins

# Each reset pin meets only the first stages of its synchronizers. One core
# period bounds that wire, so a reset edge is sampled at most one edge late.
set_max_delay -ignore_clock_latency 1111 -from $reset_pins

# A synchronizer takes its input at any time, so the reset pins have no hold
# requirement.
set_false_path -hold -from $reset_pins
