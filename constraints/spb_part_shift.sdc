# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: every scan flop takes its scan input and every clock gate passes
# core_clk.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] spb_environment.tcl]

# PORT BUDGETS
# Ports other than the chain ends keep their functional budgets, which hold at
# any longer period.
source [file join [file dirname [info script]] spb_part_budgets.tcl]

# SCAN
# Chain ends take the top's 4000 ps plus the wire to the south edge.
set_input_delay {*}$core -max 4275 [get_ports scan_in*]
set_input_delay {*}$core -min -30 [get_ports scan_in*]
set_output_delay {*}$core -max 4275 [get_ports scan_out*]
set_output_delay {*}$core -min -30 [get_ports scan_out*]
