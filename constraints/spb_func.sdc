# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]

# The divider's clock gate is the one kit ICG under the divider instance. It is
# found by master and path, since the flow decides whether the hierarchy stays
# in its name.
set divider_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*" *] {
  if {[string match *clkdiv* [get_full_name $cell]]} {
    lappend divider_gate $cell
  }
}
if {[llength $divider_gate] != 1} {
  error "found [llength $divider_gate] clock gates under the clock divider, expected one"
}

# axi_clk is core_clk gated on every second cycle: it rises at every second
# core edge and stays high for half a core period.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: every scan flop takes its D input and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] spb_environment.tcl]
source [file join [file dirname [info script]] spb_resets.tcl]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# OP GROUP
# op_ready and the release tags are register outputs behind a port buffer, and
# get the load-store outputs' budget.
set op_inputs [get_ports op_* -filter "direction == input"]
set op_outputs [get_ports op_* -filter "direction == output"]
set_input_delay {*}$core -max 610 $op_inputs
set_input_delay {*}$core -min 0 $op_inputs
set_output_delay {*}$core -max 445 $op_outputs
set_output_delay {*}$core -min 0 $op_outputs

# CONSTANT FILL
# fill_ready is a register output like op_ready.
set fill_inputs [get_ports fill_* -filter "direction == input"]
set_input_delay {*}$core -max 390 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 445 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# LOAD-STORE
set ls_inputs [get_ports ls* -filter "direction == input"]
set ls_outputs [get_ports ls* -filter "direction == output"]
set_input_delay {*}$core -max 500 $ls_inputs
set_input_delay {*}$core -min 0 $ls_inputs
set_output_delay {*}$core -max 445 $ls_outputs
set_output_delay {*}$core -min 0 $ls_outputs

# DIVIDER PHASE
# clkdiv_phase is a core_clk register output, timed like the other core
# outputs and not with the AXI4-Lite group.
set_output_delay {*}$core -max 445 [get_ports clkdiv_phase]
set_output_delay {*}$core -min 0 [get_ports clkdiv_phase]

# SCAN
# The chain ends get 40% of the cycle each way, as in shift mode, since a
# chain's last flop drives its pin in this mode too.
set_input_delay {*}$core -max 445 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 445 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AXI4-LITE
# axi_rst_n shares the prefix but is an asynchronous reset pin.
set axi_inputs [delete_from_list [get_ports axi_* -filter "direction == input"] [get_ports axi_rst_n]]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 1100 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1100 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
