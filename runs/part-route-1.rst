Partition, clock tree and routing, first pass
=============================================

Starting from the placed database of the RTL with the registered port
outputs (place WNS -7.8 ps, TNS -28.7 ps, 54% utilization), the clock tree
was built with the SRAM clock pins disconnected and hung on the nearest
ungated register leaf afterwards, ``set_wire_rc -clock -layer M5``, BUFx12
buffers and ``-balance_levels``. The SDC was read again with
``::clock_tree_built 1`` and repaired at SS and FF with an 8 ps hold
margin. Counting ``scan_en`` from the mean clock arrival cut the hold
buffers from 1,027 to 187.

======================  ============  =========  =========  ==========  ====
stage                   setup SS      hold SS    hold FF    area        SLVT
======================  ============  =========  =========  ==========  ====
place                   -7.8 ps       not timed  not timed  8,178 um2   0
clock tree              -2.3 ps       +12.6 ps   -1.8 ps    8,990 um2   0.8%
global route, final     -393.3 ps     +13.9 ps   -0.3 ps    9,059 um2   1.1%
======================  ============  =========  =========  ==========  ====

Clock latency spans 136 to 390 ps, a skew of 253 ps between gated and
ungated branches even with balanced levels. That will not meet the
sign-off's port-register limit and is open.

Global route had no overflow in the end, but reported vertical overflow of
1 to 2 at x = 60 to 66 um, the pin edge of the east bank column, and needed
10 to 26 extra iterations to clear it. The worst setup path at global
route runs from the shuffle writeback queue to a bank's ``wd_in[11]``: a
fanout-1 net between cells about 27 um apart is routed around the east
bank column, about 250 um, and an INVx1 drives 44.7 fF with a 729 ps slew.
A global-route adjustment of 0.10 against 0.25 moved WNS by 4 ps, so the
detours are local to the bank pin strips, not a shortage of tracks
overall.

Detailed routing on 8 threads was stopped after 58 minutes (17.7 GB)
because it was not converging::

    [INFO DRT-0199]   Number of violations = 7075.
    [INFO DRT-0195] Start 3rd optimization iteration.

(24,699 markers after iteration 0, 7,888 after iteration 1.) The next run
is to be judged at global route: a wider channel between the bank columns
and a lower density in front of the east banks' pins, so that the bank
data nets no longer detour. The ECO, finish and view stages have not run
on a routed database, so there is no GDS, DRC count or sign-off run. The
views that the top used were written from the global-route database, one
corner per session, and are estimates.
