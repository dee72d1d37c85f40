# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, which then stands in at the slow
# and fast corners, so they get twice the derate of the kit's cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# Every port faces a mid-size buffer on the other side: an x4 drives each
# input, and each output sees one buffer input (0.5 fF) behind about 15 um of
# wire (0.19 fF/um), rounded up to 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
