set design spb

# SYNTHESIS
# The partitions are hardened apart and enter the top as black boxes.
set clock_period_ps 1111
set synth_flavours {L R}
set synth_blackboxes {spb_part}
set keep_hierarchy_min_cost 0
set synth_flatten {}
