# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: every scan flop takes its scan input, and every clock gate, the
# divider's too, passes core_clk.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] spb_environment.tcl]
source [file join [file dirname [info script]] spb_resets.tcl]

# PORT BUDGETS
# The tester owns every pin while the chains shift, and gets 40% of the cycle
# each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [get_ports {scan_in* op_* fill_* ls* axi_*} -filter "direction == input"]
set inputs [delete_from_list $inputs [get_ports axi_rst_n]]
set outputs [get_ports {scan_out* clkdiv_phase op_* fill_* ls* axi_*} -filter "direction == output"]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
