Top: the routed ECO with partition pin buffers (top-eco-4, top-eco-5)
=====================================================================

Both runs start from top-drt-4's routed database (runs/top-route-4.rst), on
drt-6's signed-off partition views, through the shift-mode hold session
(flow/spb/eco_shift.tcl: 40 hold buffers, 98 nets, as in top-eco-1) and the
functional session (flow/spb/eco.tcl). Slack is in ps; figures from the
flow's reports are marked as such, the others are sign-off's (signoff 1.6d)
or flat timing's.

Why the pins
------------

flat-5 (runs/top-eco-1.rst) found slew over 320 ps on 744 pins at SS where
the top's sign-off, on the partition's Liberty view, saw 14. A probe session
on routed.odb with routed.spef read every partition pin's slew in the flow:

- Inputs: the view carries no slew limit on them, so neither the flow's
  repair nor sign-off judges them. The op broadcast nets, each on all four
  partitions, read up to 591 ps at u_part1/op_valid, 466.8 ps at
  u_part1/op_const[10] and 460.1 ps at u_part1/op_data[61]; the flat run
  found 596.3 ps at u_part1/input142/A, the partition's own input buffer
  on op_valid, and 484.4 ps at u_part1/hold4317/A on op_const[10]. 235
  input pins read over 200 ps.
- Outputs: the view read the staging registers on a partition output net
  at up to 336 ps, the flat run at up to 420 ps (wire2062/A 329 against
  420), and 29 of the partitions' own output buffers over 320 ps. 237
  output nets read over 200 ps on a load.

flow/spb/part_pins.tcl puts one BUFx4 beside each such pin: an input pin's
buffer drives that pin alone, and an output pin's buffer drives every load
of its net. Both take pins from 200 ps, below 256 ps, the limit of 320 ps
over the 1.25 by which the flat run read the outputs' slew higher.

The functional session (flow)
-----------------------------

On the routed extraction: setup -31.2 ps at SS on 16 endpoints, met at
+13.9 ps by 3 resized cells; hold -9.4 ps at FF on 41 endpoints, met at
+8.0 ps by 44 buffers. Then 237 output nets and 235 input pins buffered.
repair_design then ran on placement estimates for every net, since the
extraction no longer describes the nets that the buffers split: 61 slew
misses, all at the new input buffers on the long op nets (up to 460.6 ps),
met by 85 buffers. After it, on placement estimates: setup -9.9 ps at SS
(op_valid to u_ingress's clock gate), hold +1.7 ps at SS and -11.4 ps at FF
(u_ingress/ingress_op[54]_reg to a crossbar register's SI), no slew miss.
The legalizer moved 557 new cells, at most 31.9 um. SLVT 212 of 27,707
cells. 980 changed nets and 5,177 nets of their neighbours went to the
incremental global route.

top-eco-4: a pin without an access point
----------------------------------------

With every other net's wires kept, the detailed route stopped 4 s into its
first pass: u_shuffle/u_staging/buffer_data[165]_reg/SE has no access point
(DRT-1231), the same pin as in top-eco-2 and not on a changed cell. The
router routes the whole top again in any case (top-eco-3), so the session
now takes the wires off every signal and clock net and keeps their guides
(22,226 nets beside the 6,157 sent to the global route).

top-eco-5: the route
--------------------

The detailed route from every net's guides took 3 h 21 min at 8 threads
(19.4 h of CPU, 17.1 GB at its peak; the stage 12,471 s in all), and its
17 passes ended at 0 markers:
25,327, 8,149, 7,464, 1,218, 645, 556, 364, 283, 249, 208, 52, 25, 23,
23, 6, 6 and 0. top-drt-4's route, from no routes, ended at 4 markers after
24 passes. Wire length 403,291 um (top-drt-4 398,590), 395,806 vias;
check_antennas found no net or pin violation.

The flow's reports on the routed ECO, extracted in the same session
(eco_timing.txt): setup +14.3 ps at SS, TNS 0; hold +18.0 ps at SS and
+7.3 ps at FF; 40 pins over 320 ps, up to 386.2 ps, all but three of them
the top's own output port buffers (output500/Y and the like), whose slew
the placement estimates had read under the repair's 256 ps. The metal-free
ECO on top of it (VT_FROM_spb=eco: flow/spb/vt_eco.tcl, then
flow/spb/vt_eco_shift.tcl) gave 176 drivers a faster flavour for slew, and
then no pin was over 320 ps in the flow, with setup unchanged at +14.3 ps.
In shift mode the flow read hold at -87.1 ps SS and -57.2 ps FF (TNS
-859.5 ps) before the clock swaps, and -29.5 ps and -39.0 ps after 15 swaps
on 12 cells, axi_wdata[3] to u_axi/w_data[3]_reg, where the shift session
had met it on routed.odb.

.. image:: spb_eco_layout.png

The finished top-eco-5 (build/spb/reports/layout.png of that finish): the
four partitions, the spine down the middle and the M8 and M9 mesh.

Sign-off of top-eco-5 (``signoff run signoff/spb.toml -j 7 --record``,
18 min, on the finish from the metal-free ECO above): SIGNOFF FAIL, 23
passed; failed: drc, parasitics, slack, electrical; open: routing, lvs.

- routing and lvs: 53 nets open, each a net of the shift session's hold
  buffers at the AXI4-Lite inputs: the port to its hold buffer
  (axi_wstrb[1] to hold3843/A, axi_wdata[0] to hold3861/A and so on) and
  the hold buffer to the input buffer (net1 to net53). No other open, no
  short and no spacing marker: the router's 4 markers of top-drt-4, with
  the M4 short to VDD, are gone.
- parasitics: the same 53 nets have none, at SS, TT and FF.
- drc and electrical fail only on their pending rows, which nothing breaks
  any more: the DRC's window draw found no judged marker, and no pin is over
  its slew limit.
- slack: func setup +19.3 ps SS, +133.4 TT, +169.7 FF; func hold +12.7 ps
  SS, +11.7 TT, +6.7 FF; shift setup passes; shift hold -16.3 ps SS, -20.9
  TT, -29.7 FF, axi_wdata[3] to u_axi/w_data[3]_reg/D, 9 or 10 endpoints,
  all on the unrouted nets, which count no wire.
- power 105.02 mW (an estimate: the SRAMs' model is typical only); ir,
  clocks, gatesim, mutants and the rest pass.

The 53 nets had no guides. The shift session had taken their wires off, and
the functional session took each of them off one pin and put it back
between ``global_route -start_incremental`` and ``-end_incremental``; the
incremental global route still gave them none, and the detailed route
routes no net without guides and reports nothing of it. eco.tcl now counts
the nets of two pins or more without guides after the incremental global
route, runs a full global route (the whole top is routed again in any
case), and stops with FLW-0607 if any net is still without guides. Run on
eco_shift.odb with the full global route left out (ECO_FULL_GRT=0,
ECO_STOP_AFTER_GRT=1), the check stopped on the same 53 nets.

With the full global route in place (the default), the same session on
eco_shift.odb was still in that global route after 15 minutes, single
threaded and silent but for EST-0350 (missing route to pin); the session,
like top-eco-5's, had not set the global route stage's layer adjustment
(0.15 on M2 to M7, flow/spb/setup.tcl). With the adjustment set before the
incremental route and the stage's ``-congestion_iterations 100 -verbose``,
the full route needed 34 extra iterations to remove overflow, where the
global route stage (top-drt-4's) needed 6, and ended in about 20 minutes
with 220,453 um of global wire; then no net of two pins or more was
without guides, and the session stopped there (ECO_STOP_AFTER_GRT=1, a
test setting that skips the detailed route).

The project's checks on top-eco-5's final database: ``make check-scan-spb``
passes (20 chains, 0 bits wrong), ``make check-targets-spb`` passes (SLVT
300 of 27,707 cells, 1.08%, and the floorplan check), and ``make
check-ir-levels`` passes (0.294% + 1.029% = 1.323% of 3%).

With ``VT_FROM_spb=routed``, the default again, the metal-free ECO on
routed.odb made the same swaps as top-vt-3: 206 and 42 slew rounds, 232
cells, then 15 clock swaps on 13 cells. Finished and signed off again
(top-vt-4), it ended in SIGNOFF OPEN with 25 passed and the same open
checks, and every figure that sign-off records equal to top-vt-3's
(runs/signoff.csv unchanged).

Flat timing on top-eco-5 (flat-6)
---------------------------------

``make check-flat-timing`` on drt-6's and top-eco-5's sign-off outputs: 4 of
4 sessions fail, each on annotation at the top (43 loaded drivers without
parasitics, the unrouted nets).

- Slew: none over the limit inside the copies at SS or FF, where flat-5
  found 129 at SS (up to 596.3 ps at u_part1/input142/A) and 55 at FF; at
  the top 11 pins at SS, all inputs of the new output buffers
  (part_out_buf44/A 353.2 ps, part_out_buf184/A 343.1 ps), where flat-5
  found 615. Each of these buffers stands beside its partition pin, so the
  slew comes from the partition's own output buffer and its wire to the
  pin, which the top cannot buffer.
- func SS setup -1.3 ps, ls1_in_data[19] to u_part1/u_lsu/in_data[19]_reg;
  the op_valid path that missed by 0.5 ps in flat-5 passes.
- shift hold -17.9 ps SS and -13.2 ps FF, axi_wdata[3] to
  u_axi/w_data[3]_reg and 8 more endpoints, on the unrouted nets; func
  hold passes (+13.1 ps SS, +1.4 ps FF).
- Port register clocks pass in both func sessions.
