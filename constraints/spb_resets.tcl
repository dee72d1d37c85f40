# ASYNCHRONOUS RESETS
set reset_pins [get_ports {core_rst_n axi_rst_n}]

# Each reset pin meets only the first stages of its synchronizers. One core
# period bounds that wire, so a reset edge is sampled at most one edge late.
set_max_delay -ignore_clock_latency 1111 -from $reset_pins

# A synchronizer takes its input at any time, so the reset pins have no hold
# requirement.
set_false_path -hold -from $reset_pins
