Port buffers at the partition's pins (part-route-5), the flow's timing read order, the routed top ECO's third route (top-eco-7)
===============================================================================================================================

Slack is in ps. Probe figures come from OpenROAD sessions on the named
databases with their extraction, as the flow reads them; sign-off figures
are signoff 1.6d's, flat figures the project's flat timing script's. Every
slack that involves an SRAM rests on its typical-only model and is an
estimate.

The partition: port buffers at their pins, and a metal-free ECO
-----------------------------------------------------------------

part-route-4 (runs/top-eco-3.rst) moved the 366 port buffers beside their
pins after global placement, outside the flow, and its sign-off failed on
setup by 4.1 ps inside and on 4 slew pins up to 334.7 ps. The slews were
measured on its databases with the flow's session (slow corner): the pins
that routed over 270 ps had read 1.07 to 1.36 times less at global route,
and the worst, output302/A, read 247.0 ps at global route against 335 ps
routed. Its net is 72 um from u_shuffle/_251_ (INVx1) to the output buffer
beside the pin, and the routed net is more than 30 wire segments and vias
on M2 to M6, where the global route's estimate counts its guides' layers. Among all pins over 200 ps routed (1,043), the ratio was
1.05 at the median, 1.21 at the 90th percentile and 1.48 at the 99th.

Three changes, now in the flow:

- flow/common/place.tcl moves each port buffer beside its pin after global
  placement (FLW-0650: 366 moved), as in part-route-4.
- flow/spb_part/setup.tcl: the repair's slew margin from 20% to 30%, so that
  a net at 224 ps at global route stays under 320 ps at 1.36 times that.
- flow/common/vt_eco.tcl, a metal-free ECO on the routed database, and the
  stage that the partition now finishes from (mk/flow.mk). As the top's
  (flow/spb/vt_eco.tcl), it swaps threshold flavours only: each cell of the
  worst setup path takes the next faster flavour until the path meets the
  5 ps margin, and each driver of a pin over the slew limit less the margin
  does the same. A cell whose output has less than twice the hold margin
  (16 ps) of hold slack keeps its flavour, and the stage stops if hold
  ends below both its margin and where it began (FLW-0666). It reads the
  routed database's SPEF from a session of its own (flow/spb/extract.tcl,
  now shared), and reads it before the SDC and again after it (see below).

Guard seen to fail: on part-route-5's routed database, a copy of the stage
that sent every R and L cell to SL before its checks stopped with FLW-0666
("The swaps took hold to -15.7 ps, from 0.6 ps"). On part-route-4's routed
database the stage as committed made 19 setup swaps and 95 slew swaps and
took the flow's setup from -4.1 to +10.4 ps and its slew misses from 4 to
none, with hold unchanged (+0.4 ps).

part-route-5 is the flow as committed, from synthesis (`make
build/spb_part/views/spb_part.lef`, THREADS=4, ROUTE_THREADS=8):

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - place
     - 366 port buffers moved; 54.08% placed (`make check-targets-spb_part`)
   * - global route
     - setup +5.2, hold +0.6 (FF), no slew miss in the flow's view; 38,901 cells, SLVT 1.3%; 58% utilization after repair
   * - route
     - 0 markers after 12 passes, 6,248 s (slower than drt-6's 85 minutes: the top's ECO route ran beside it on 8 threads of its own)
   * - vt_eco
     - 2 setup swaps (-6.8 to +2.5 ps at u_op_queue's clock gate enable, where no cell of the path was left to swap), 48 slew swaps, hold +0.6 ps before and after
   * - sign-off
     - SIGNOFF PASS, 27 passed: setup +3.6 (op_valid into u_op_queue's clock gate), hold +0.6 (FF) and +24.6 (SS), worst slew 248.7 ps (u_lane_high/u_multiplier/_4284_/A), 0 router markers, DRC and LVS clean, IR 0.29%, clock slew 34.7 ps, 5,893 um2 of cells, power 23.0 mW (estimate)
   * - project checks
     - scan shift 4 chains of 1,607 to 1,608 stages, 0 of 160 bits wrong each; SLVT 1.36%, utilization 54.08% (`make check-scan-spb_part`, `make check-targets-spb_part`); IR with top-eco-8's 0.291% + 1.029% = 1.320% (`make check-ir-levels`)
   * - recorded sign-off run
     - `signoff run signoff/spb_part.toml --record` on the same build, SIGNOFF PASS, 27 passed, the figures in runs/signoff.csv

The abstract differs from drt-6's only in the occupied-layer boundary
(-bloat_occupied_layers), which now reaches 0.175 um from the north edge
where it stood 0.256 um from it, since port buffers now sit there. The
pins are the same.

The flow's timing read order
----------------------------

The SDC picks the ports' reference register by the mean clock arrival
(/opt/signoff/sdc.tcl). Sign-off reads the SPEF, then the SDC, then the
SPEF again. The flow's ECO sessions read the SDC first, so the register
was chosen on arrivals without wires:

- on part-route-4's routed database the partition's reference was
  u_lsu/store_target[0]_reg (301.4 ps at SS) where sign-off's was
  u_lane_high/operand_b[3]_reg (325.3 ps), and ls_out_data[24] read -23.7
  ps where sign-off read +0.3 ps;
- on top-vt-5's database the top's was u_status/counters[128]_reg where
  the sign-off order chose u_shuffle/u_crossbar/out_data[25]_reg, and
  ls1_out_data[43] read 109.7 ps against 98.4 ps.

flow/common/vt_eco.tcl, flow/spb/vt_eco.tcl and flow/spb/vt_eco_shift.tcl
now read the SPEF before and after the SDC. The top's routed ECO sessions
(flow/spb/eco_shift.tcl, flow/spb/eco.tcl) still read the SDC first, as do
the stages before routing, which have no SPEF; changing the ECO sessions
reruns the top's ECO route, and it has not been done. On top-drt-4's route
with the new order, the top's metal-free ECO made 232 swaps for setup and
slew where it made 241 (the four u_part1 ls_in_data rounds are gone), and
in shift mode it needed 13 clock swaps and left no miss that it could not
reach, where it had needed 15 and left u_axi/ar_word[5]_reg at -2.9 ps.

top-vt-6: the default chain with the new order
----------------------------------------------

`make` with VT_FROM_spb=routed, on drt-6's views (top-drt-4's route,
vt_eco, vt_eco_shift, finish), then `signoff run signoff/spb.toml`:
SIGNOFF OPEN, 25 passed, open routing, drc, lvs and electrical as in
top-vt-5. Setup +9.2 ps (func SS), hold +1.5 ps (shift FF), +6.0 ps (func
FF); slew 14 pins up to 336 ps; the route's 4 markers, with the M4 short
that DRC and LVS find.

flat-8: part-route-5 with top-vt-6
----------------------------------

The flat script on part-route-5's sign-off outputs and top-vt-6's
(FLAT_PART_DIR, FLAT_TOP_DIR). top-vt-6 was built against drt-6's views,
so this run shows what the partition's change does before the top is
judged on its views. All four sessions fail:

- slew at SS: 1 top pin (u_shuffle/u_crossbar/out_data[242]_reg/D, 327.4
  ps), where flat-7 had 615, and 30 pins in u_part1 and u_part2, where
  flat-7 had 129; at FF 1 pin (u_part1/hold3564/A, 329.7 ps), where flat-7
  had 55. Each of the 30 is a partition hold buffer on an op_data input
  (u_part1/hold3564/A on op_data[62], 394.7 ps), on the net that one top
  register drives into all four partitions with no buffer: the metal-free
  ECO cannot add one. u_part0 and u_part3 pass.
- setup at func SS: -14.6 ps on three ls1_in_data inputs into u_part1's
  load-store input registers (ls1_in_data[7], [18], [17]); inside u_part1,
  ls_in_data[7] passes four hold buffers before its input buffer and one
  after it (drt-6 has hold buffers on that pin too, 1,360 in all against
  part-route-5's 1,358), and the top's swaps were made against drt-6's
  views.
- hold passes in every session: func +9.7 (SS), +0.6 (FF); shift +6.7
  (SS), +0.6 (FF).

top-eco-7: the routed ECO's third full route
--------------------------------------------

`make -o build/spb_part/views/spb_part.lef -o build/spb/hold.odb -o
build/spb/routed.odb -o build/spb/routed.spef VT_FROM_spb=eco
build/spb/final/spb.odb` on drt-6's views (THREADS=4, ROUTE_THREADS=8):
the shift-mode hold session (765 s), then flow/spb/eco.tcl (8,825 s). The
ECO buffered 237 partition output nets and 235 partition input pins with
BUFx4_ASAP7_75t_R, took the wires off every signal net (FLW-0605: 22,128
beyond the 6,255 changed nets and their neighbours), and its full global
route left no net unguided or detoured past 200 um (FLW-0607 and FLW-0609
passed). The detailed route went from 25,059 markers after pass 0 to 0
after pass 13 (14 passes, 2 h 22 min). Then the metal-free ECO with the sign-off read
order: 42 setup swaps over 8 rounds (-29.0 ps to +4.6 ps in the flow's
view, six of the rounds on u_part1 ls_in_data paths) and 217 slew swaps;
in shift mode 2 clock swaps.

Sign-off run (not recorded): SIGNOFF FAIL, 25 passed. Routing, DRC and
LVS find nothing (their pending rows then failed as empty, and were
removed); setup +8.5 ps (func SS), hold -0.3 ps at shift FF
(axi_araddr[9] to u_axi/ar_word[7]_reg/D, 2 endpoints, 0.6 ps in all),
where the flow had read +1.8 ps; slew 320.7 ps at input135/A, the top's
input buffer on ls0_in_data[28], which sits at (150.6, 236.8) um, 138 um
east of its pin at the north-west end of the north edge: the port's
driving cell drives that whole net, and the ECO's new route made it a
little longer. BUFx2's R flavour has the lowest input capacitance of the
three, so no flavour swap helps. IR 1.03%, power 105.0 mW (estimate), 0
DRC violations.

top-eco-8: the top of record
----------------------------

flow/spb/vt_eco_shift.tcl now aims at 3 ps of hold instead of 0 (the flow
read +1.8 ps where sign-off read -0.3 ps), and VT_FROM_spb=eco is the
default. `make -o build/spb_part/views/spb_part.lef -o build/spb/hold.odb
-o build/spb/routed.odb -o build/spb/routed.spef build/spb/final/spb.odb`
reran vt_eco_shift (7 clock swaps, u_axi/ar_word[7]_reg/D among them) and
finish, on drt-6's views, then `signoff run signoff/spb.toml --record`:
SIGNOFF OPEN, 28 passed, with electrical the one open check (its pending
row: 320.7 ps at input135/A, as in top-eco-7). Setup +6.3 ps at func SS
(ls1_in_data[42] into u_part1), hold +0.7 ps at shift FF and +1.1 ps at
func FF; 0 router markers, DRC (0 violations) and LVS clean; IR 1.03%;
clock slew 50.8 ps; 4,333 um2 of top cells, 27,707 placed cells, 401,641
um of wire; power 105.0 mW (estimate). The figures are in
runs/signoff.csv. The run was made on drt-6's partition; `make` at this
commit builds the partition as part-route-5.

top-vt-7: top-eco-7's route on part-route-5's views
---------------------------------------------------

In a second checkout, with part-route-5's build: the metal-free ECO on
top-eco-7's ECO database against part-route-5's views (with make -o on the
abstract, the hold, routed and eco databases), finish and sign-off:
SIGNOFF FAIL, 21 passed. As top-eco-7 but for sign-off's macros check:
"12 differences from the LEF that the layout was made with" (the
obstructions on the threshold and metal layers, from the abstract's
occupied-layer boundary). Its levels and record checks failed too, since
that checkout held no sign-off run of part-route-5 for the top's run to
read (power 13.3 mW, without the partitions'). The top has to be placed
and routed again on part-route-5's abstract.

flat-10: part-route-5 with top-eco-7 (probe)
--------------------------------------------

The flat script on part-route-5's and top-eco-7's sign-off outputs. Every
slew check inside the copies passes at SS and FF: the partition's port
buffers at the pins and the top's buffers at the partition pins together
leave no copy pin over 320 ps. func SS fails on setup (-11.3 ps, -40.4 ps TNS, 6 endpoints, all
ls1_in_data inputs into u_part1's load-store input registers, for which
top-eco-7 was repaired against drt-6's views) and on input135/A (320.7
ps); hold +15.4 ps at SS. func FF and shift FF pass (hold +0.6 ps); shift SS fails on input135/A
alone (setup +392.1 ps, hold +0.9 ps).

flat-9: drt-6 with top-eco-8
----------------------------

`make check-flat-timing` on the sign-off outputs of drt-6 and top-eco-8.
func SS fails on slew at 8 top pins (input135/A at 320.7 ps and seven
buffers that the routed ECO put on drt-6's partition output pins:
part_out_buf51/A 353.3, part_out_buf184/A 343.7, part_out_buf126/A 343.4,
part_out_buf45/A 340.9, part_out_buf11/A 340.7, part_out_buf72/A 340.4,
part_out_buf40/A 322.9 ps; drt-6's port buffers drive the partition's own
wire to each pin) and on one port register clock:
u_shuffle/u_staging/buffer_data[838]_reg at 422.9 ps, 57.0 ps from the
mean of 479.9 ps against a bound of 55.6 ps. The same register sat at
429.8 ps in flat-8 (top-vt-6, top-drt-4's route) and at 55.4 ps from the
mean in flat-10 (top-eco-7, mean 478.3 ps): the routed ECO's route brought
its clock earlier, and the partition's latency moves the mean. Setup +2.8
ps and hold +17.6 ps at func SS. shift SS fails on the same slew pins
(setup +386.9 ps, hold +2.3 ps); func FF and shift FF pass (hold +1.3 ps).
On top-eco-8's final database the scan shift passes through all 20 chains
(0 bits wrong), the targets check passes (SLVT 1.08%, outline, channels,
pins and layers), and `make check-ir-levels` sums drt-6's 0.294% and
top-eco-8's 1.029% to 1.323%.

top-cts-p5: the top's port buffers at their pins (trial, not in the flow)
-------------------------------------------------------------------------

In a second checkout, with part-route-5's build, the partition's move of
port buffers beside their pins was put into a copy of the top's place stage
(flow/spb/place.tcl, uncommitted) and the top's flow run from synthesis
(`make -o build/spb_part/views/spb_part.lef build/spb/global_route.odb`).
Placement moved 904 port buffers. The clock tree stage then stopped: hold
repair inserted 789 buffers for 428 endpoints, and the legalization after
it could not place 2 of them (hold3625, hold3642; DPL-0036 at
flow/spb/cts.tcl's detailed_placement). A second session of the same stage
that stopped at that point showed both on op_data inputs (op_data[47] and
[49]), put at y 255.4 and 255.6 um, between their pins on the north edge
(y 256.0 um, x 252.5 and 253.1 um) and their input buffers, which the
place stage's legalizer had left 63 to 64 um west of the pins (x 189.4 and
188.7 um, y 254.3 and 254.9 um). The legalizer found no free site for
the two within its reach of 500 sites and 100 rows, which points to the
11.8 um north channel beside the op pins being full of the moved port
buffers and logic there; its density was not measured. The change stays out of the
flow; at the top only the port buffers whose pin nets are long need to
move, and the channel needs room kept for them.
