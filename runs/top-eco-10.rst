The top's closing ECO session on top-eco-9's routed ECO (top-eco-10)
====================================================================

Slack is in ps. Every slack that involves an SRAM rests on its typical-only
model and is an estimate.

The cause
---------

top-eco-9 (runs/top-eco-9.rst) ended SIGNOFF OPEN on three checks:

- routing and LVS: the routed ECO's detailed route stops after its 17th
  pass (-droute_end_iter 16 in flow/spb/eco.tcl) and left 9 markers, 7 of
  them judged by sign-off and one a short, all in the shuffle's crossbar
  gather of partition 3 in the spine's middle. Each pass of that route
  walks the whole top (the later passes took 8 to 26 minutes each), so a
  higher limit there costs the whole ECO again, about four hours.
- shift-mode hold at FF, -1.8 at u_axi/w_strb[1]_reg/D. The data path is
  three BUFx2 of the slowest flavour (R), and every clock cell on the
  capture path below the reference register was already SL, so the
  metal-free ECO's shift session (flow/spb/vt_eco_shift.tcl) could do no
  more. The shift-mode ECO session (flow/spb/eco_shift.tcl) times both
  corners in one session, where the SDC picks the ports' reference
  register by the mean arrival over the corners loaded, so its FF view is
  not sign-off's.

A probe of OpenROAD's detailed route on top-eco-9's eco.odb, with the
wires of six marker nets taken off, kept the other wires: its first pass
stood at 327 markers at 20% of the die, where the routed ECO's first pass,
from guides alone, stood at 6,712 (stopped there; not a flow stage).

The change (f16dbde)
--------------------

flow/spb/eco_fix.tcl, `make eco-fix-spb`, between the routed ECO and the
metal-free ECO, which now starts from it (VT_FROM_spb = eco_fix in
mk/flow.mk):

- It loads the fast corner alone with the shift SDC, as sign-off's FF
  session does, reads the ECO's extraction before and after the SDC, and
  repairs hold to a margin of 5 (repair_timing -hold -max_buffer_percent
  1); new cells are legalized with the others locked.
- The nets of every new, moved or resized cell lose their wires; the nets
  of cells within 1 um of one and the nets of the routed ECO's markers
  (build/spb/reports/eco_drc.rpt) are taken off one pin and put back and
  lose their wires too. An incremental global route guides them, and the
  session stops on any net of two pins or more without guides (FLW-0653)
  or with guides 200 um beyond its pins (FLW-0654).
- The detailed route then starts from the routed ECO's other wires, with
  at most 24 passes (the route stage's limit) and a marker report every
  four.

The run
-------

`make build/spb/final/spb.odb` at f16dbde (THREADS=4, the detailed route
at 12 threads) from top-eco-9's eco.odb and eco.spef:

- eco_fix: the flow's view read shift-mode hold at FF at -19.0 on 35
  endpoints (u_axi/w_strb[1]_reg/D worst, TNS -133.1); 34 hold buffers
  took it to +5.2. The legalizer moved the 34 cells up to 35.4 um. 68
  changed nets and 210 nets of neighbours and markers were routed again.
- Its detailed route took 22 passes: 1,642 markers after the first, 808,
  794, 127, 87, 69, 68 and 68, then 1 after the 9th (a stubborn-tiles
  pass) and through the 21st, and 0 after the 22nd. The one marker left
  from the 9th to the 21st pass was an M4 spacing between VDD and
  clknet_0_u_shuffle/u_staging/slot_clock[4] at (174.32, 119.62) um, the
  same box as one of top-eco-9's 9 markers. 0 antenna violations. The
  stage took 7,176 s (2 h 0 min), against 12,789 s for the routed ECO.
  361,113 um of wire.
- On the new route's extraction the stage's report read shift-mode hold at
  FF at -7.6 (axi_awaddr[7] to u_axi/aw_word[5]_reg/D), the endpoint at
  which the repair had ended at +5.2 on the ECO's extraction, where the
  hold buffers' new nets had no parasitics and before the legalizer moved
  them; the reference register's clock stood at 265.0 against 264.8. The
  cause was not traced further.
- vt_eco: 106 cells took a faster flavour for slew; setup +6.4 at SS in
  the flow's view, hold +14.8 (SS) and +5.9 (FF) in the functional mode.
- vt_eco_shift: 15 clock swaps on 14 clock cells below the reference
  (u_axi's gates and buffers, the axi_clk tree's, and the divider's gate;
  u_axi/u_aw_gate went R to L to SL); shift-mode hold +25.8 (SS) and +3.7
  (FF) in the flow's view, against its target of 3.
- finish, stream and image: 106 s, 15 s, 9 s.

Sign-off (recorded)
-------------------

`signoff run signoff/spb.toml -j 8 --record` on the final database, with
top-eco-9's three pending rows still in signoff/pending: SIGNOFF FAIL, 26
passed; failed: routing, lvs and slack, each on its pending row alone
("nothing fails under the pending row"). Every other item of the three
passes:

- slack: setup +6.4 (func SS, u_shuffle/out_beat[0]_reg to
  u_shuffle/u_modes/following_entry[7]_reg); hold func +25.8 (SS), +6.3
  (FF, op_data[47] to u_ingress/ingress_op[47]_reg), shift +25.8 (SS) and
  +3.4 (FF, axi_wvalid to u_axi/w_held_reg/D); shift setup +395.1 (SS).
- routing: 0 violations, 0 of 28,004 signal nets open, 0 shorts, no net
  above M7. Sign-off notes that nets with a non-default rule were held to
  the LEF's spacing, not to the rule's.
- lvs: 0 shorts, 0 of 28,006 nets open, GDS and database agree.
- electrical: no pin over its slew or capacitance limit; the worst slew is
  317.4 ps at SS at u_shuffle/u_crossbar/out_data[211]_reg/D.
- drc (182 of 910 windows; 123,280 markers in 19 rules that stock blocks
  break too, not judged), macros (part-route-5's abstract), ir (VSS 1.03%,
  VDD 0.94%), clocks (clock pin slew 47.7 ps at TT; port skew 45.0 ps at
  SS against 55.6), power (104.8 mW, an estimate: the SRAMs' model is
  typical only), gatesim, equiv, rtl, coverage, mutants (one survivor, as
  in runs/bench-2.rst) and the rest pass. 27,209 cells, 4,228.7 um2.

Flat timing (flat-12)
---------------------

`make check-flat-timing` on part-route-5's and top-eco-10's sign-off
outputs: FLAT TIMING PASS, all four sessions. func SS: setup +6.4, hold
+24.6; func FF: hold +0.6; shift SS: setup +389.9, hold +24.6; shift FF:
hold +0.6. No pin is over its slew limit in the top or any copy, and every
port register's clock lies within its bound (worst 53.7 ps from the mean
against 55.6 ps, u_shuffle/u_staging/buffer_data[1940]_reg at
top_u_part2, func SS).

Project checks on the final database
------------------------------------

- `make check-targets-spb`: TARGET CHECK PASS; 27,209 standard cells,
  12,381 R, 14,540 L, 288 SL (1.06% SLVT); channels 11.60 to 11.78 um and
  6.00 um; north pins in order from 80.22 to 261.42 um; FLOOR PLAN CHECK
  PASS.
- `make check-scan-spb`: SCAN PASS, 20 chains, 0 bits wrong.
- `make check-ir-levels` on both levels' sign-off reports (after the
  second run below): IR LEVELS CHECK PASS, partition 0.291% + top 1.033%
  = 1.324% against 3.0%.

Sign-off again with the pending rows removed (recorded)
-------------------------------------------------------

signoff/pending then held no row. `signoff run signoff/spb.toml -j 8
--record`: SIGNOFF PASS spb, 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record. The figures are those of the first run.

Weaknesses
----------

- The shift-mode ECO session (flow/spb/eco_shift.tcl) still times both
  corners in one session and over-repairs (129 buffers on top-drt-6's
  route); it was left as it is, since a change there reruns the routed ECO.
- The closing session's repair reads the hold buffers' new nets without
  parasitics, and its own report after the route read -7.6 at FF; the
  metal-free ECO's clock swaps made up the difference here, and would not
  where no clock cell below the reference is left to speed up.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, not to the rule's; the router held the clock root nets to the
  rule.
- The top's sign-off on the partitions' views does not see the slew that a
  top net brings into a partition input; the flat run checks it (flat-12:
  no pin over).
