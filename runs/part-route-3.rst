Partition, bank row floorplan
=============================

The second pass (runs/part-route-2.rst) showed that the 2 x 2 bank group
sent every net of the west banks across the east banks on M6, and that
most of the router's markers lay where those nets came down. This pass
puts the four banks in one row along the north edge of the core, from its
west corner, each mirrored with its pins east into a 12 um channel of its
own. A channel's nets leave southwards on M3 and M5, so no bank's nets
cross another bank. Core and die are unchanged (140.022 x 108.540 um core).

Three further changes came from this pass's own runs:

- The strips in front of the bank pins were meant as room for hold
  buffers at half density. In the drt-4 placement they held no cell at all:
  the legalizer treats a partial blockage as a full one, while the global
  placer ignores it. They are now plain cell-free strips of 4 um, kept for
  the pin nets to turn, and the floor plan check tests that they are empty.
  A first try with the whole channel at 40% (grt-7) left 314 cells
  unplaced after global placement, since the global placer had filled the
  channel and its north end lies 44 um from the rows below the banks.
- The legalizer may move cells 50 um vertically. At the default 27 um, 285
  cells that the tree and repair had added in the channels stayed
  unplaced (grt-6)::

      [INFO DPL-0034] Detailed placement failed on the following 285 instances:
      [ERROR DPL-0036] Detailed placement failed.

- Straps at 5.4 um. At 10.8 um a channel's rows, 8 um long, could miss a
  strap, and sign-off had read 1.71% of drop on the 2 x 2 group. The
  flow's own drop estimate on the placed partition (analyze_power_grid at
  TT with the tool's default activity, 70 mW) fell from 6.4% to 2.3% on
  VDD.

Bank clocks
-----------

The bank clock pins are taken off the clock net for the tree build and put
back after it. In the 2 x 2 group each joined the nearest ungated leaf
net. Along the north edge the nearest ungated leaf buffer was 50 to 86 um
away, and the banks were clocked at 575 ps at SS against 145 to 339 ps at
the registers. Hold repair then strung buffers on the write data, and
setup after the tree fell to -437.6 ps (grt-8). Each bank now gets a copy
of that leaf buffer beside its clock pin, fed from the buffer's input
net, and clocks at 398 ps.

================  ==========  =========  =========  ============  ========
run               setup SS    hold SS    hold FF    hold buffers  overflow
================  ==========  =========  =========  ============  ========
grt-8, tree       -437.6 ps   +19.3 ps   -60.4 ps   not counted   n/a
grt-9, tree       -0.7 ps     +19.4 ps   +5.9 ps    959           n/a
grt-9, route      +5.2 ps     +23.1 ps   -2.2 ps    1,599         0
================  ==========  =========  =========  ============  ========

grt-8's global route stopped inside OpenROAD during repair
(``GRT-0228 Horizontal edge usage exceeds the maximum allowed``), on the
database with the buffer chains; grt-9 did not meet it.

Detailed routing of grt-9 (drt-5) was stopped in its third iteration to
take the clock and slew fixes of the next section. It had converged much
faster than on the 2 x 2 group (drt-3):

=========  ===========================  ====================
iteration  drt-5 (bank row), markers    drt-3 (2 x 2 group)
=========  ===========================  ====================
0          20,983 (15 min)              25,206 (16 min)
1          4,736 (23 min)               8,282 (22 min)
2          4,546 at 40%, stopped        7,231 (19 min)
=========  ===========================  ====================

Most of the markers after iteration 0 were on M2 (6,852 eolKeepOut, 1,866
shorts, 1,241 end-of-line), where the cells' pins are reached.

Clock pin slew
--------------

The sign-off run of drt-4 had 124 register clock pins over the 60 ps
limit at TT. Four flow changes, each measured on the drt-4 placement
(runs cts-slew-1 to cts-slew-4, OpenSTA at global route, one corner per
session), took that to none: the tree is built without the builder's
obstruction step, which had put leaf buffers past a bank column far from
their registers; the bank clock buffers are BUFx8; repair_design aims 20%
under the slew limit, since routed slews read up to 20% above the global
route's; and every constant input gets a tie cell of its own (a lane's
tie-low net reached 154 inputs and read 350 ps at FF in sign-off).

On the bank row (grt-10) the same flow left 8 register clock pins over
60 ps at TT, worst 99.5 ps at ``u_writeback_shuffle/u_data/entry[119]_reg``.
The placer had filled the channels' remaining rows with the shuffle's data
store, and the leaf net of one gated entry ran from a buffer in one channel
across a bank to its registers in the next. The channels are now kept free
of cells altogether (grt-11).

grt-11, with cell-free channels and every fix above:

=================  ==========  =========  =========  ============  ========
run                setup SS    hold SS    hold FF    hold buffers  overflow
=================  ==========  =========  =========  ============  ========
grt-10, route      +5.0 ps     +16.2 ps   +8.0 ps    1,467         0
grt-11, route      +5.4 ps     +20.1 ps   +8.0 ps    1,277         0
=================  ==========  =========  =========  ============  ========

On grt-11 (OpenSTA at global route, one corner per session) the worst
register clock pin slew is 31.6 ps at TT and 41.4 ps at SS with none over
60 ps, no signal pin is over 320 ps at SS, the port registers' clock
arrivals lie within 41.3 ps of the mean at SS (limit 55.5 ps), and SLVT
is 1.2% of 38,704 cells. These are estimates from global-route parasitics;
the routed figures follow below.

Detailed routing and sign-off (drt-6)
-------------------------------------

Detailed routing of grt-11 on eight threads reached zero markers after
iteration 9, in 99 minutes, with no antenna violation:

=========  ==========  =========
iteration  markers     minutes
=========  ==========  =========
0          20,970      16
1          4,823       23
2          4,065       21
3          471         15
4          134         5
5          51          3
6          16          5
7 to 9     1, 1, 0     7
=========  ==========  =========

The flow's extraction after routing read setup +76.8 ps at SS and hold
-35.8 ps at SS and -30.2 ps at FF, on input port paths such as
``shf_in_data[30]``. Sign-off, which times each corner alone with its own
extraction and the partition budgets, found no miss. The ECO stage was
tried on the routed database. Its first run stopped in the incremental
global route after routing 1,605 nets again::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A second run, allowed to end the incremental route with congestion, was
stopped in its detailed route once the routed database had passed sign-off
without it. The database was finished (fill, GDS) and its views written
from the routed database. Its layout picture was runs/spb_part_layout.png,
which now shows part-route-5 (runs/part-route-5.rst).

``signoff run signoff/spb_part.toml --record`` then ended in SIGNOFF PASS,
27 checks passed:

=====================================  ===================  ==============
figure                                 drt-4 (2 x 2 group)  drt-6 (row)
=====================================  ===================  ==============
setup, SS                              -23.3 ps             +4.2 ps
hold, SS / FF                          -9.6 / -27.5 ps      +23.8 / +0.9 ps
port register skew, SS                 30.2 ps              44.2 ps
clock pin slew, TT                     143.0 ps             32.6 ps
worst signal slew, SS                  383 ps               306 ps
router markers                         6,306                0
LVS shorts                             299                  0
static drop VDD / VSS                  1.37 / 1.71%         0.29 / 0.28%
power, workload at TT                  23.0 mW              22.9 mW
=====================================  ===================  ==============

Slack and power that involve a bank rest on the typical-only fakeram
model, so they are estimates. Hold at FF passes by 0.9 ps, at
``u_lsu/u_data/entry[78]_reg`` to bank 0's ``wd_in[14]``; flat timing may
read a few ps worse inside the partition. The scan shift check passes on
the final database (4 chains of 1,607 and 1,608 stages, 0 bits wrong), as
do the target checks (SLVT 1.19%, utilization 54.01%). The top has not
been run again on these views.

Flat timing (flat-1)
--------------------

``make check-flat-timing`` ran once on sign-off outputs: the partition's
drt-6 and the top's top-drt-1 (runs/top-route-1.rst), whose route was
stopped after two iterations, has had no ECO and used the partition's drt-4
views. Link, SPEF annotation of every copy, check_setup and the port
register clocks pass in every session (port registers within 37.0 ps of
the 292.2 ps mean), and slack fails in all four:

=============  ======================  ======================
session        setup                   hold
=============  ======================  ======================
func, SS       -51.2 ps, 10 endpoints  -106.7 ps, 34 endpoints
func, FF       +190.6 ps (reported)    -69.0 ps, 37 endpoints
shift, SS      passes                  -106.7 ps, 56 endpoints
shift, FF      passes                  -69.0 ps, 43 endpoints
=============  ======================  ======================

The worst hold paths are the top's own (``u_status`` counters to
``u_axi/berr_q_reg``), as in the top's sign-off run. The worst setup path
crosses a partition pin, from the top port ``ls1_peer_up`` to
``u_part1/u_lsu/port_up_reg``.
