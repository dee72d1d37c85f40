Top: the router markers that stay, and their cause
===================================================

The top's hold stage was run again with its slow session repairing slew and
setup (hold-3, commit 83974f3, the same figures as the scratch run hold-2),
and routed in detail at 8 threads (top-drt-3). Its markers stopped falling
at about 65, nearly all on M6 at the partitions' pin edges. A probe that
routes only the nets on those pins found two causes, and the flow now has
a fix for each (top-grt-12). No top run of this session reached a routed
database, a GDS or a sign-off run.

hold-3
------

================================  ============
figure                            hold-3
================================  ============
setup SS (slow session)           +6.0
hold SS, axi_clk / core_clk       +8.5 / +18.1
hold FF, axi_clk / core_clk       +8.1 / +8.0
hold buffers                      72 SS, 162 FF
slow session repair               9 slew buffers, 6 resized
run time                          132 s slow, 1,044 s fast
================================  ============

Slack is in ps from the flow's reports, one corner loaded a session.

Detailed route (top-drt-3)
--------------------------

=========  =======  =======================================
iteration  markers  M6 markers (shorts, spacing, end of line)
=========  =======  =======================================
0          23,558
1          8,274
2          7,258
3          1,588
4-6        664, 386, 268
7          240      67
8          209
10         102
11         77       65
12-15      66       62
16         64
27         81       57
=========  =======  =======================================

From iteration 12 on the router took turns of guide and "stubborn" tile
passes, the stubborn ones 15 to 28 minutes each at 8 threads, and the M6
markers did not fall. top-drt-2 had the same 62 on M6 after its iteration 8.
The run was stopped in iteration 28, after 3 h 45 min, since the default
of 64 iterations would have taken hours more for those markers.

Route probe
-----------

scripts/route_probe.tcl takes a copy of a top database, keeps only the nets
on the partition pins whose M6 track a core M6 strap covers within 2 um of
the pin, routes them (six iterations) and writes the router's markers. It
takes a few minutes at 3 threads, against hours for the whole top. It is
not a sign-off check: with the other nets gone it shows only what these
pins cannot reach.

On the hold-3 database, the nets of the first 60 such pins that an ad hoc
listing printed (the committed script finds 106 pins, on 88 nets) kept 26
markers, 18 of them M6 shorts. The markers named two causes:

- One tie-low net. Synthesis gave the top one tie-low cell (in u_ingress),
  whose net reached 80 partition pins, 20 on each partition's edge among
  the signal pins. Its tree ran along those pins' M6 tracks and shorted
  with the pins beside them and with the partitions' blockage (west
  partitions, such as u_part1/op_data[21] and op_const[23]). The top's
  placement had no tie-cell step; the partition's has one.
- Straps at the east pins. The core straps up to M6 ran to the outer edge
  of the nearest M7 strap, which stood 0.11 um from the east partitions'
  pin edge (M6 straps ending at 193.85 um, the pins from 193.96 um). An M6
  pin whose track the strap covered could only be left over the pin of its
  neighbour (u_part2 and u_part3, such as u_part2/op_const[9]).

Each change was probed on the hold-3 database, with the same 60 pins:

==========================================  =======
probe                                       markers
==========================================  =======
as built (hold-3)                           26
M7 straps beside the partitions removed     25
a tie cell for each input                   16
a tie cell for each input, partition halo   0
of 1.5 um on the core straps
==========================================  =======

The flow now has both: flow/spb/place.tcl runs repair_tie_fanout after
global placement (86 tie-low and 2 tie-high cells on the new placement),
and the partition's grid in flow/spb/floorplan.tcl has a halo of 1.5 um,
so the core straps up to M6 end 1.6 um from the west partitions and 3.3 um
from the east ones. The partitions keep their M7 connection: 1,066 V6 cuts
over u_part1 against 1,118 before. The probe, as committed, on the new
flow's clock-tree database: 53 pins beside a strap, 0 markers; on the
hold-3 database: 106 pins, 97 markers.

Global route on the new flow (top-grt-12)
-----------------------------------------

top-grt-12 is the new flow from synthesis to global route (floor plan
check passing, ``make check-floorplan-spb``): no overflow, wirelength
458,906 um, setup +9.6 ps at SS, hold +7.5 ps at SS and -2.7 ps at FF
(TNS -2.7 ps; both corners in one session, hold into axi_clk left to the
hold stage). Its hold stage (hold-4) read, in the slow session, setup
+7.5 ps and hold +8.4 ps into axi_clk and +8.1 ps in core_clk, with 80 hold
buffers; the fast session was still running after 47 minutes at the end of
the session, so hold-4 has no FF figure, and no detailed route ran on it.

An analyze_power_grid run on top-grt-12's floor plan, with the partitions'
and cells' power from top-drt-1's sign-off run and one source a bump as in
sign-off, read 1.03% VSS and 0.94% VDD at the worst node (a partition's),
against 1.63% and 1.43% for the floor plan of top-grt-11 in the same
experiment. That is an experiment on an unplaced floor plan, not a
sign-off figure, and the cause of the difference was not traced.

Crossbar spacing (scratch, not adopted)
---------------------------------------

In top-drt-1 four in five markers after two iterations lay in the
crossbar, which filled 65 to 80% of its rows in 10 um bins after
placement. A scratch run kept a site free on each side of every cell in
detailed placement and lowered the placement density from 0.68 to 0.58:

- global placement with the padding as well diverged (GPL-0305);
- with padding in detailed placement only, the crossbar's bins fell to
  50 to 64%, the global route had no overflow, 5.2% more wirelength
  (483,461 um) and setup +6.5 ps at SS, hold -11.1 ps SS, -14.0 ps FF;
- the hold stage's slow session then legalized the whole design after
  each hold repair step, 31 times in 75 minutes without ending, and was
  stopped.

Without it, top-drt-3 had 12 markers off M6 after iteration 11, so the
change is not in the flow.

Not done or not checked: the hold stage, detailed route, ECO, finish,
sign-off run, flat timing, IR and scan checks on the new flow; the probe
covers only the pins beside straps, and other markers of a full route may
remain.
