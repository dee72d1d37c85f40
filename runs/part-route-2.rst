Partition, clock tree and routing, second pass
==============================================

This pass started from the frozen RTL with two floorplan changes taken from
grt-1: M5 and M6 straps at the platform's 10.8 um pitch instead of 5.4 um,
which halves the M2 to M5 via stacks, and an 8 um strip at 40% density in
front of the east bank column, where grt-1 had overflowed vertically.
Placement then gave WNS 0.0 ps at 53.8% utilization.

Hold repair after the tree
--------------------------

The first clock tree of this pass (cts-2) needed 7,021 hold buffers::

    [INFO RSZ-0046] Found 4794 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6502 hold buffers.

The flops' clock arrivals at SS, read one corner at a time, spanned 285 to
353 ps, and the clock gates' inputs 162 to 270 ps. The skew was moderate,
but the chains had been stitched by location alone, so most shift paths
(QN straight to SI, no logic) ran between flops of different clock gates,
and every one whose capture clock came late failed hold. The stitcher now
visits the flops behind each clock gate together, in their serpentine
order, and orders the gates by their flops' mean place along the band
(flow/common/scan.tcl). The next tree (cts-3) needed 367 hold buffers, with
setup +0.5 ps at SS and hold +7.2 ps at FF.

Clock arrivals after global routing
-----------------------------------

Global routing of cts-3 (grt-2) showed a new spread of clock arrivals.
With clock nets held to M4 to M6, flops of one leaf net came up to 70 ps
apart at FF, and the gated collector stores arrived up to 530 ps at SS
against a median of 334 ps. Hold at FF fell to -65.7 ps after one repair
round, and the second round stopped inside OpenROAD::

    [ERROR GRT-0183] Net clknet_0_gen_collector\[1\].u_collector\/gen_store\[0\].gen_beat\[1\].gated_clk: heap underflow during 3D maze routing.

The same clock-tree database was routed globally three ways, and every
flop's clock arrival was read at FF, one corner loaded:

=================================  =======  ======  ======  =======
clock layers, M2 and M3 adjustment  min     median  p95     max
=================================  =======  ======  ======  =======
M4 to M6, 0.25                     166 ps   197 ps  244 ps  386 ps
M2 to M6, 0.25                     168 ps   189 ps  214 ps  237 ps
M2 to M6, 0.5 and 0.4              165 ps   197 ps  237 ps  269 ps
=================================  =======  ======  ======  =======

Clock nets now use M2 to M6 with the common 0.25 adjustment. A larger
adjustment on M2 and M3, meant to leave the detailed router room for cell
pins, was tried in grt-3 and dropped, since it spread the clock arrivals
again. The flow also gives ``scan_en`` four core cycles for setup, because
its tree of 6,500 loads was the worst setup path at global route (-84.8 ps)
and it only settles between modes; sign-off holds it by case analysis in
each mode. The incremental global route falls back to a full route if
OpenROAD stops inside it again.

======================  ============  =========  =========  ==========  ====
stage                   setup SS      hold SS    hold FF    area        SLVT
======================  ============  =========  =========  ==========  ====
place                   0.0 ps        not timed  not timed  8,191 um2   0
clock tree (cts-4)      -1.2 ps       +18.6 ps   +7.1 ps    8,642 um2   0.8%
global route (grt-4)    -3.2 ps       +23.7 ps   +2.8 ps    8,684 um2   1.1%
======================  ============  =========  =========  ==========  ====

Global routing of grt-4 had no overflow. Its worst setup path runs from
``op_valid`` (785 ps of the cycle, by the partition budget) to the op
queue's clock gate enable, whose clock arrives about 170 ps before the mean.

Detailed routing
----------------

Detailed routing of grt-4 on eight threads (drt-3) converged too slowly to
finish in the session, and was stopped after its fifth iteration:

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          25,206      16
1          8,282       22
2          7,231       19
3          2,959       25
4          2,323       20
=========  ==========  =======

Iterations 3 and 4 shared the machine with other runs, so their times are
long for their CPU time. After iteration 4 the markers were spread over
every routing layer, most of them on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     79      0     58      0      7      0
    EOL                  0     72      0     47      0     46      0     22      0      3
    Metal Spacing       10    159      0    297      0     79      0     36      0      3
    Short                0    170     15    152      4     96      1     30      1     11
    eolKeepOut           0    345      0    190      0    252      0    102      0     12

The platform's default global-route adjustment of 0.5 on every layer was
tried as grt-5, to leave the detailed router more room. Global routing did
not clear its overflow in 61 congestion iterations at 54% utilization, and
the run was stopped. The next attempt should find where the markers lie
(the router's report of a finished run) before it changes the placement or
the adjustments.

First GDS (drt-4)
-----------------

To reach a GDS and a first sign-off run in the session, detailed routing of
grt-4 was run again by hand with ``-droute_end_iter 2`` (a copy of
flow/common/route.tcl writing build/spb_part/routed_dirty.odb), which ran
iterations 0 to 2 in 60 minutes and stopped with 7,231 router markers. The
finish and view stages then ran on it with ``FINISH_FROM=routed_dirty``,
without the ECO. Its layout picture was runs/spb_part_layout.png, which
now shows part-route-5 (runs/part-route-5.rst).

=====================  ============  =========  =========
stage                  setup SS      hold SS    hold FF
=====================  ============  =========  =========
finish, extracted      -23.3 ps      +10.8 ps   -6.9 ps
=====================  ============  =========  =========

These figures are the flow's own (one extraction, both corners loaded in
one session), and they rest on the SRAMs' typical-only model, so they are
estimates. The finish stage also needed fillers of every threshold flavour
(DPL-0050 with the R fillers alone).

The picture shows the cause of the slow detailed routing. The west banks'
pins face the channel between the bank columns, so every net of those two
banks crosses the east column on M6, the only free horizontal layer over a
bank, and drops to the channel's cells through M5 to M2 at its edge. The
router's report (route_dirty_drc.rpt) puts 4,964 of the 7,231 markers
between x = 60 and 80 um, just east of the east column's pin edge at about
53 um, where those nets and the east banks' own pin nets meet. The next floorplan should let no bank's nets
cross another bank, for example by facing both columns' pins into a wider
channel that holds the bank logic, or by placing the two columns apart.

Sign-off run of drt-4
---------------------

``signoff run signoff/spb_part.toml --record`` on the first GDS ended in
SIGNOFF FAIL with 19 checks passed (gate simulation, equivalence,
crossings, power, coverage, mutants, timing constraints and exceptions
among them) and these failed, each now a row of signoff/pending::

    FAIL  structure    33 unread inputs not listed under [[allow]]
    FAIL  routing      6,306 router markers
    FAIL  drc          275 markers in rules that stock blocks do not break
    FAIL  lvs          299 shorts
    FAIL  slack        setup -23.3 ps at SS, hold -27.5 ps at FF
    FAIL  clocks       clock pin slew 143 ps at TT (at most 60), 124 of 6,431 pins
    FAIL  electrical   slew 383 ps (at most 320) on 86 pins at SS
    FAIL  ir           VSS 1.71%, VDD 1.37% (at most 1%)

The first run of the same database failed gate simulation and the
workload power run too, on a bench check that held ``scan_out`` at zero in
functional mode, which the interface does not require and the stitched
chains break. The check was removed and the second run passed both.
Power at the workload is 23.0 mW, of which sign-off counts 15.0 mW as
macro power at the four banks (estimate). The scan shift check passed
on the final database: four chains of 1,607 and 1,608 stages, 0 of 160
bits wrong in each.
