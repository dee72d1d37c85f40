top-drt-6's routed ECO with the long input ports' buffers moved to the middle of their runs (top-eco-9)
======================================================================================================

Slack is in ps. Every slack that involves an SRAM rests on its typical-only
model and is an estimate. Probe figures come from OpenROAD sessions on the
named databases with the functional SDC and the top's flow-only timing at
the slow corner.

The cause
---------

top-vt-8 (runs/top-drt-6.rst), a probe of top-drt-6's route with the
metal-free ECO alone, failed sign-off's slew check at 24 pins, every one of
them the input of one of u_part1's load-store input port buffers. A probe
of top-drt-6's routed database on its routed extraction
(build/spb/routed.spef) listed every input port whose slowest load is over
180 ps: 42 of u_part1's load-store inputs (ls1_in_*, ls1_out_credit,
ls1_peer_up), up to 444.8 ps at input261/A (ls1_in_tag[5]), and six
fill_data and two axi_wdata inputs, up to 200.2 ps. Each has one load, its
port buffer (BUFx2), and u_part1's buffers sat at x = 150.4 um, y = 85 to
117 um, beside u_part1's pins, so that each north pin drove its whole run
of about 175 um. ls1_in_tag[5]'s net has 5.52 kOhm and 36.1 fF in that
extraction.

A second probe on the same extraction replaced the ports' driving cell
(BUFx4, constraints/spb_environment.tcl) with stronger ones: input261/A read
392.2 ps with a BUFx12f, 386.5 ps with a BUFx16f and 382.3 ps with a BUFx24.
The wire's own resistance sets the slew, so the run has to be cut.

The constant banks stand on the spine's west side from 120.5 to 208.6 um
(x 150.2 to 166.9 um), and a spine row beside a run exists only above and
below them. A first try placed a buffer every 80 um on the straight run;
the legalizer moved those beside the banks 35 um east, and the ports'
setup at global route fell to -13.8 ps (ls1_peer_up, probe on
routed.odb).

The change (780f7c8)
--------------------

flow/spb/port_buffers.tcl, called from flow/spb/eco.tcl: each input port
whose slowest load reads over 180 ps on the routed extraction is picked
before any repair; after the partition pin buffers, its buffer (upsized
from x2 to x4) moves to the point of its run nearest half its length that
lies 3 um clear of every SRAM, and the legalizer places it. A port with
more than one load, or whose load is not a buffer, would get a new buffer
there. On top-drt-6's route the probe placed u_part1's buffers at x = 151
to 154 um, y = 211.7 to 214.1 um, just above the banks, about 70 um from
their pins on runs of 172 um; with a full global route after it, the
worst of the 49 ports read 132.0 ps at global route (ls1_in_tag[3]), the
flow's setup had no negative slack (ls1_in_tag[5] into u_part1 at about
+102 ps), and hold on ls1_in_tag[5] was +283 ps.

The run
-------

`make build/spb/final/spb.odb` at 780f7c8 (THREADS=4, the ECO's detailed
route at 12 threads) from top-drt-6's routed database:

- eco_shift, the shift-mode hold session: 40 endpoints at the start, -91.3
  at SS and -54.8 at FF in the flow's view; 129 hold buffers, 2,358 s;
  +15.9 at SS and +0.1 at FF after it; 227 nets to be routed again.
- eco: the routed extraction read setup -3.3 at SS at its start. 47 input
  ports over 180 ps (42 of u_part1's and the six fill_data inputs; the two
  axi_wdata inputs had dropped under the target after the shift session);
  setup repair on 6 endpoints (3 swaps to a faster flavour), 41 hold
  buffers on 45 endpoints, 35 partition output nets and 263 partition
  input pins buffered, 47 port buffers moved, and repair_design's 132
  buffers on 107 nets. The full global route ended with 0 overflow and
  420,434 um of wire.
- The ECO stage took 12,789 s (3 h 33 min), most of it in the detailed
  route's 17 passes at 12 threads: 24,462 markers after the first, 399 after the
  eleventh, 44 after the 14th, 15th and 16th, and 9 after the 17th, all in
  the shuffle's crossbar gather of partition 3 in the spine's middle (x 174
  to 180 um, y 119.6 to 142.5 um), none near the moved port buffers.
  top-drt-6's route of the same floor plan had 10 markers after its 14th
  pass and 0 after its 23rd; the ECO's route stops at its 17th
  (-droute_end_iter 16).
- vt_eco: 106 cells took a faster flavour for slew (26 pins over the limit
  on the ECO's extraction, 25 of them output port buffers, up to 444.9 ps
  at output640/Y) and none was left over it; setup +6.2, hold +15.4 (SS)
  and +5.0 (FF) in the flow's view. vt_eco_shift: 11 clock cells and 9
  cells in all; u_axi/w_strb[1]_reg/D stayed at -1.2 ps, with no clock cell
  below the reference left to speed up.

Sign-off (recorded)
-------------------

`signoff run signoff/spb.toml -j 8 --record` on the final database: SIGNOFF
FAIL, 25 passed; failed: routing, lvs, slack, and electrical, whose one
item failed because nothing failed under its pending row any more.

- electrical: slew passes at every pin; the worst is 317.5 ps at SS at
  u_shuffle/u_crossbar/out_data[211]_reg/D, so u_part1's load-store input
  buffers, up to 444.8 ps on top-vt-8, are all under the limit.
- slack: setup +6.2 (func SS); hold func +25.5 (SS) and +5.0 (FF), shift
  +25.5 (SS) and -1.8 (FF; axi_wstrb[1] to u_axi/w_strb[1]_reg/D, 2 of
  11,076 endpoints, -2.6 in all).
- routing: 7 markers in the gather above (3 M3 spacings to VSS, 3 M2
  end-of-line keep-outs, 1 M3 short); lvs: that short, g_part[3].u_gather's
  net1907 to partial[1015].
- drc (182 of 910 windows), macros (part-route-5's abstract), ir (1.03%),
  corners, clocks (clock pin slew 47.7 ps at TT), power (104.8 mW, an
  estimate: the SRAMs' model is typical only), gatesim, equiv, rtl,
  coverage and the rest pass. 27,175 cells, 4,226.2 um2, 361,039 um of
  wire.

The shift-mode ECO session times both corners in one session, and the SDC
then picks the ports' reference register by both (at_mean_arrival): on
top-drt-6's route it read the AXI4-Lite inputs at -91.3 (SS) and -54.8
(FF), where sign-off, one corner to a session, read -35.1 and -38.3 on
top-vt-8's database (the same route with flavour swaps only). It inserted
129 hold buffers in 2,358 s, where top-drt-4's session had inserted 40 in
765 s. The fast corner's reference differs in each view, and one
endpoint at FF is left 1.8 ps short.

Flat timing (flat-11)
---------------------

`make check-flat-timing` on part-route-5's and top-eco-9's sign-off
outputs: FLAT TIMING PASS, all four sessions. func SS: setup +6.2, hold
+24.6; func FF: hold +0.6; shift SS: setup +389.1, hold +24.6; shift FF:
hold +0.6. No pin is over its slew limit in the top or any copy, and every
port register's clock lies within its bound (worst 54.0 ps from the mean
against 55.6 ps, u_shuffle/u_staging/buffer_data[1940]_reg at
top_u_part2, func SS). Flat, over both levels, the shift-mode hold at FF
that the top's sign-off reads at -1.8 ps on the partitions' views passes.

Project checks on the final database
------------------------------------

- `make check-scan-spb`: SCAN PASS, 20 chains, 0 bits wrong.
- `make check-targets-spb`: TARGET CHECK PASS; 27,175 standard cells,
  12,348 R, 14,542 L, 285 SL (1.05% SLVT); channels 11.60 to 11.78 um and
  6.00 um; north pins in order from 80.22 to 261.42 um.
- `make check-ir-levels` on both levels' sign-off reports: IR LEVELS CHECK
  PASS, partition 0.291% + top 1.033% = 1.324% against 3.0%. (Its first
  try, in the same chain, ran while the second sign-off run below had
  emptied build/signoff/spb, and failed on the missing report, as it
  should.)

Sign-off again with the pending rows rewritten (recorded)
---------------------------------------------------------

signoff/pending then held rows for spb:routing, spb:lvs and spb:slack with
the figures above, and no longer the slew row or the flat-timing row.
`signoff run signoff/spb.toml -j 8 --record`: SIGNOFF OPEN, 26 passed;
open: routing, lvs, slack; electrical passes. The figures are those of the
first run.

Next
----

- The routed ECO's detailed route stops after its 17th pass
  (-droute_end_iter 16 in flow/spb/eco.tcl); top-drt-6's route of the same
  floor plan needed 23 passes. Raise the limit and route the ECO again from
  top-drt-6's route.
- The shift-mode ECO session: one session for each corner, so that the
  SDC's reference register is the one that sign-off picks at that corner.
