Partition, first synthesis and placement
========================================

The first synthesis of the partition, with four collectors, gave 44,815
cells and 8,215 flip-flops (flow/common/synth.tcl, SS Liberty, LVT and
RVT). The two FMA lanes took about 15,500 cells and each collector about
3,400. Two collectors came nearest the planned 26,000 cells, so
``COLLECTORS`` was set to 2, which the partition's scratch simulation had
shown keeps one warp instruction every four cycles. The same run at two
collectors gave 36,177 cells and 6,421 flip-flops, once the FMA's
carry-save tree was flattened into its multiplier (kept apart, its
zero-padded rows left about 1,200 gates per lane on a tie-low net).

The core was sized from the scan netlist to 54% utilization (cells, taps
and banks over the core): 140.6 x 108.8 um, die 142.8 x 111.0 um. That is
larger than the plan's 133 x 103 um, so the top outline grows with it.

Placement, `make place-spb_part` on 4 threads (synthesis 74 s, floorplan
31 s, placement 111 s)::

    [INFO GPL-1004] Minimum Feasible Density        0.4900 (cell_area / free_area)
    [INFO RSZ-0094] Found 2048 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1097 instances: 137 up, 0 up match, 0 down, 960 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    tns max -23.52
    wns max -10.25

Before repair the worst slack was -235 ps. The remaining paths, with ideal
clocks:

==========================================  ========  =====================================
path                                        slack     cause
==========================================  ========  =====================================
reset register to ``op_ready``              -10.2 ps  the reset register drives about 80
                                                      loads, and its branch to the port
                                                      gate goes through a 56-load buffer
collector ``info`` to FMA operand registers  -5.7 ps  one register feeds dispatch and the
                                                      writeback reservation
FMA lanes, internal                         +0.9 ps   leading-zero count to exponent
==========================================  ========  =====================================

Global route on M2 to M6 had no overflow (usage 26% to 32% per layer).
The fix that followed is a separate reset register for the port gates and
a copy of the collector's ``info`` fields per consumer. Hold was not timed
at this stage (ideal clocks), and nothing was routed.
