# The functional SDC holds scan_en at 0. The flow times it as a signal
# instead, so that repair buffers its tree and hold repair sees the shift
# paths. It changes only between modes, so it arrives with the clock edge at
# the registers, and once the tree is built it counts from their mean clock
# arrival like every other port. Sign-off applies each mode's case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]

# Flow only: scan_en settles between modes, so its tree gets four core cycles
# for setup. A single cycle made its 6,500 loads the worst setup paths at
# global route (-85 ps).
set_max_delay [expr { 4 * $clock_period_ps }] -from [get_ports scan_en]
