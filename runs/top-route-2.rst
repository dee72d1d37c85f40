Top on the signed-off partition views
=====================================

The top was rebuilt from synthesis on the partition's drt-6 views, with a
fix for each miss of top-drt-1 that the flow could reach before routing.
Its global route is top-grt-11, its hold stage hold-1 and its detailed
route top-drt-2.

Causes and fixes
----------------

Hold into axi_clk. top-drt-1 missed hold by 106.7 ps at SS on 34 endpoints,
all from core_clk registers into u_axi (such as u_status/counters[250] into
u_axi/berr_q_reg/SI). axi_clk passes the divider's gate, its own tree and
the AXI block's gates, so its registers were clocked up to 225 ps after the
status counters that feed them::

    u_status/counters[250]_reg/CLK   0.4022   (core_clk)
    u_axi/berr_q_reg/CLK             0.6248   (axi_clk)

The flow had a false hold path from core_clk into axi_clk, since with both
corners in one session axi_clk takes the slow latency up to the divider at
FF too. A new hold stage (flow/spb/hold.tcl) times those holds with one
corner loaded a session, slow and then fast, on the global route, and
repairs them. Detailed routing starts from it.

Supply drop. The worst VSS drop (3.32%) lay on one rail just north of the
upper constant bank, in a row inside the reach of the bank's halo, where
pdngen leaves out the core straps. The cells there drew their current
along 19 um of M1 to the first strap. The rows now end a row pair beyond
the halo above and below each bank. The next worst nodes were the
partitions' own (2.15% VSS, 2.21% VDD), since sign-off puts each
partition's whole current into one node of the top's grid, about 2 um of
M6 from the nearest M7 strap. An analyze_power_grid run on the floor plan,
with the partitions' power from the sign-off run, compared M7 pitches:

=================  =========  =========
M7 strap pitch     VSS drop   VDD drop
=================  =========  =========
10.8 um (before)   2.15%      2.21%
5.4 um             1.63%      1.43%
10.8 um, doubled   1.77%      1.99%
width
=================  =========  =========

The top's M7 straps now run every 5.4 um. These figures come from that
experiment and are not sign-off figures.

Port and pin slew. 571 pins of top-drt-1 were over 320 ps at SS, most at
the south-west partition's load-store outputs, whose BUFx2 port buffers at
the spine's edge drive about 225 um to the north edge. repair_design now
aims 20% under the limit at each top stage, as in the partition.

Clock slew. The tree builder gave one leaf net a register 64 um from its
buffer (u_reset/u_core_copy_axi_sync/stage1_reg, 95.7 ps at TT). Clock pins
more than 30 um from their leaf buffer now get a copy of it beside them.
The tree stage moved 5 pins so.

Global route and hold stage
---------------------------

top-grt-11 routed with no overflow (M7 at 15.7%). The hold stage then gave:

================================  ============  ============
figure                            top-grt-11    hold-1
================================  ============  ============
setup SS                          +5.9          -4.5 (slow session)
hold SS, axi_clk                  n/a (false)   +8.5
hold SS, core_clk                 +1.5          +18.1
hold FF, axi_clk / core_clk       n/a           +8.1 / +8.0
hold buffers                      n/a           72 SS, 159 FF
pins over 320 ps at SS            35            41
================================  ============  ============

Slack is in ps from the flow's reports. top-grt-11 has both corners in one
session and hold-1 one corner a session. The setup miss in the slow session
is on the shuffle (u_shuffle/out_beat[0] into g_lane[2].u_select), where
top-drt-1's sign-off read -0.8 ps. The slew misses are shuffle staging D
pins at up to 331 ps, which repair_design mends and the incremental route
detours again.

A scratch run of the stage with setup and slew repair in its slow session
(hold-2, commit 83974f3) read setup +6.0 ps at SS with the same holds, and
the same 41 slew misses. top-drt-2 was routed from hold-1, so it has
neither.

Detailed route (top-drt-2)
--------------------------

The detailed route of hold-1 ran at 8 threads. Its router markers fell
slowly over the first three iterations and quickly after:

=========  =======  =======
iteration  markers  minutes
=========  =======  =======
0          25,428   19
1          8,779    29
2          8,084    26
3          1,863    21
4          910      11
5          540      8
6          301      6
7          223      5
8          172      5
=========  =======  =======

From iteration 6 on each pass cleared only a quarter of what was left. It
was still running at the end of the session, after about two and a half
hours, so
top-drt-2 has no routed database, GDS or sign-off run, and every top row of
signoff/pending still gives top-drt-1's figure. In top-drt-1's markers after
two iterations, four in five lay in the spine between x = 160 and 190 um and
y = 70 and 170 um, where the crossbar sits, mostly on M2 and M3
(end-of-line keep-out, spacing and shorts).

Not done or not checked: the ECO, the finish stage, the sign-off run, flat
timing and ``make check-ir-levels`` on this build, and the clock and pin
slew at TT and SS after routing. The fixes above are judged on the flow's
own figures only.
