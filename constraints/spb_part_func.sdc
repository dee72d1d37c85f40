# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: every scan flop takes its D input and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] spb_environment.tcl]

# PORT BUDGETS
source [file join [file dirname [info script]] spb_part_budgets.tcl]

# SCAN
# Chain ends take the top's 445 ps plus the wire to the south edge.
set_input_delay {*}$core -max 720 [get_ports scan_in*]
set_input_delay {*}$core -min -30 [get_ports scan_in*]
set_output_delay {*}$core -max 720 [get_ports scan_out*]
set_output_delay {*}$core -min -30 [get_ports scan_out*]
