Top, global route to GDS and first sign-off run
===============================================

The top ran on the partition views that were written from the partition's
first, unfinished detailed route (drt-4), so every slack below that crosses a
partition pin is an estimate, and so is every slack that involves an SRAM.

North port paths at global route
--------------------------------

top-grt-6 closed global routing with no overflow but missed SS setup on five
north ports::

    op_rel1_tag[2]    -270.9 ps   u_release/rel_tag[10]_reg to the port
    op_rel1_tag[1]    -251.1 ps
    op_rel1_tag[0]    -249.7 ps
    ls1_out_data[11]   -34.3 ps   u_part1/ls_out_data[11] to the port
    ls1_out_data[20]    -1.1 ps

The worst one ends in a long unbuffered wire::

     1   92.1   20.6   42.9  663.6 ^ wire2761/Y (BUFx16f_ASAP7_75t_SL)
              2360.4  784.2 1447.9 ^ op_rel1_tag[2] (out)

The release register sits in the spine beside u_part1's release pins
(151.7, 88.3 um), and the pin is on the north edge at x = 263 um, about
280 um away. The route guides of the port net show the path that the global
router took: south from wire2761 to the south channel, east along it to the
east side gap, 232 um north in that gap and back west along the north
channel, 513 um in all. wire2761 itself had been placed by repair_design in
the first repair round and legalized 50 um south of its register, away from
the port. The ls1 outputs failed the same way: at the first global route
their port buffers drove 98 fF (ls1_out_data[15], -840 ps before repair),
more than twice the wire that the 213 um from the spine to their pins needs.

A map of the guides per 5 um tile put 80 to 100% of the horizontal and
vertical tracks in use in the spine between y = 110 and 200 um, where the
crossbar lies, and almost nothing over the partitions, on M7 or in the south
and middle channels. At the flow's layer adjustment of 0.25 the router
treated the spine's middle as full and sent long nets round it, after 33
congestion rounds and 10 minutes.

Two changes were tried:

- A buffer on the spine's top row for each north port whose logic lay more
  than 40 um further south (539 ports), so that only the stretch along the
  north channel stayed unbuffered. At 0.25 (top-grt-8) this made the spine
  fuller still: 47 congestion rounds, 566,252 um of wire, SS setup -2,642 ps
  and hold -706 ps at SS before repair, and the repair round's global route
  stopped with GRT-0228.
- The layer adjustment at 0.15, with those buffers (top-grt-9) and without
  them (top-grt-10).

Both 0.15 runs met setup at global route, and the buffers gained nothing, so
the flow keeps the adjustment alone (flow/spb/setup.tcl).

==========  ===========  ========  ========  =======  =======  ==========  ======
run         north ports  setup SS  TNS       hold SS  hold FF  rounds      cells
==========  ===========  ========  ========  =======  =======  ==========  ======
top-grt-6   as placed    -270.9    -807.1    -0.8     -36.2    33, 10 min  26,074
top-grt-8   539 buffers  -2,641.8  -854,259  -705.8   -632.3   47          n/a
top-grt-9   539 buffers  +6.0      0         +6.3     -0.9     5, 38 s     26,724
top-grt-10  as placed    +9.9      0         +2.6     -2.5     4, 30 s     26,016
==========  ===========  ========  ========  =======  =======  ==========  ======

Slack is in ps after the second repair round, at 0.25 for top-grt-6 and 0.15
for top-grt-9 and top-grt-10. top-grt-8 stopped in its first repair round,
so its figures are those of the first global route. The ports that failed
in top-grt-6 compare as follows:

================  =========  ==========
port              top-grt-6  top-grt-10
================  =========  ==========
op_rel1_tag[2]    -271.3     +367.1
op_rel1_tag[0]    -250.0     +376.6
ls1_out_data[11]  -34.3      +106.0
ls1_out_data[20]  -1.1       +151.8
================  =========  ==========

These were read in one session at SS from each global route database. The
worst north port of top-grt-10 is op_valid at +9.9 ps, which is also the
worst path of the run. It used 450,585 um of wire against 487,291 um.

First top GDS (top-drt-1)
-------------------------

A full detailed route of top-grt-10 needs about two hours here (the route
of top-grt-6 took 132 minutes for eight iterations and was then stopped), so
to reach a GDS in the session it was run by hand with ``-droute_end_iter 1``
(a run-time copy of flow/spb/route.tcl writing build/spb/routed_dirty.odb).
Iterations 0 and 1 took 44 minutes and left 6,605 router markers, against
6,999 after the same iterations at 0.25. Finish then ran with
``FINISH_FROM=routed_dirty``, without the ECO, and placed fillers of all
three flavours (112,648 R, 54,629 L, 412 SL). Its layout picture was
runs/spb_layout.png, which now shows top-eco-10 (runs/top-eco-10.rst).

Sign-off run of top-drt-1
-------------------------

``signoff run signoff/spb.toml --record`` ended in SIGNOFF FAIL with 20
checks passed::

    fail setup/func/SS: -0.000793 ns (at least 0), u_shuffle/out_beat[0]_reg/QN to u_shuffle/u_modes/table_entry[5]_reg/D
    fail hold/func/SS: -0.10674 ns (at least 0), u_status/counters[250]_reg/QN to u_axi/berr_q_reg/SI; 34 of 11076 endpoints miss
    fail shorts: 302 shorts
    fail drop/VSS: 3.3169 % (at most 2)

Every failed check is a row in signoff/pending. The timing is against the
partition views of drt-4 and the typical-only SRAM model, so it is an
estimate. ``make check-targets-spb`` passed (SLVT 0.83%, floor plan check).

Not done or not checked:

- The ECO has not run on the top, so the hold misses stand.
- The detailed route is unfinished, which gives the DRC, LVS and routing
  misses.
- ``make check-scan-spb`` stopped with ``SCAN FAIL: no length for chain 0``,
  since the top's chain list holds only its own chains 16 to 19.
- Flat timing and ``make check-ir-levels`` were not run.
