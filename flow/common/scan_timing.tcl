# The functional SDC holds scan_en at 0. The flow times it as a signal
# instead, so that repair buffers its tree and hold repair sees the shift
# paths. It changes only between modes, so it arrives with the clock edge.
# Sign-off applies each mode's case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
