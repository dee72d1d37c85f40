# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]

# DERATES, DRIVERS AND LOADS
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# RESET
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 610 [get_ports op_*]
set_input_delay {*}$core -min 0 [get_ports op_*]
set_input_delay {*}$core -max 500 [get_ports ls* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports ls* -filter "direction == input"]
set_output_delay {*}$core -max 445 [get_ports ls* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports ls* -filter "direction == output"]
set_input_delay {*}$core -max 445 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 445 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
