The top on part-route-5, and its north pins on a span centred on the spine (top-drt-5, top-grt-p6, top-grt-p7, top-drt-6)
=========================================================================================================================

Slack is in ps. Probe figures come from OpenROAD sessions on the named
databases, with the functional SDC, the top's flow-only timing and global
route parasitics at the slow corner, as the flow's stages read them. Every
slack that involves an SRAM rests on its typical-only model and is an
estimate.

Why the top runs again
----------------------

The top of record, top-eco-8, was built on drt-6's abstract. The partition
of record is now part-route-5, whose abstract differs from drt-6's in its
occupied-layer obstructions, and sign-off's macros check holds a top to the
abstract that it was made with (top-vt-7 failed it with 12 differences,
runs/part-route-5.rst). The top's whole flow therefore runs again on
part-route-5's views. Two changes went in first:

- flow/spb/eco_shift.tcl and flow/spb/eco.tcl read the routed SPEF before
  the SDC and again after it, as sign-off's timing sessions and the
  metal-free ECO stages do. The SDC picks the ports' reference register by
  the mean clock arrival, and with the SDC read first it was picked on
  arrivals without wires (ls1_out_data[43] read 11.3 ps apart on top-vt-5's
  database).
- mk/flow.mk pins the detailed route's threads per block: 8 for the
  partition, whose records were routed at 8, and 12 for the top from
  top-drt-5 on.

top-drt-5: the flow at eafbb3b on part-route-5 (stopped in routing)
-------------------------------------------------------------------

`make build/spb/routed.odb` (THREADS=4, top route at 12 threads) ran from
the floor plan: place 87 s, global route with setup +7.3 ps, hold +0.6 ps,
0 overflow and 458,023 um of wire; the fast hold session took 1,782 s. The
detailed route's first pass took 10 min 25 s (23,402 markers; top-eco-3's
took 17 min at 8 threads), and it was stopped in its fourth pass (7,142
markers after the third) once top-grt-p7 had shown the pin span below.

Slew probe on its databases, at the inputs of the north inputs' port
buffers:

- global_route.odb: ls0_in_data[0] 309.2 ps, ls0_in_data[14] 307.9 ps,
  ls0_in_data[15] 306.2 ps, ls0_in_data[9] 302.4 ps;
- hold.odb (the route's input): axi_wdata[7] 334.9 ps at wire2474/A, the
  one pin over the limit, then ls0_in_data[27] 310.4 ps and axi_wvalid
  309.9 ps.

wire2474 is a repair buffer on axi_wdata[7]'s own net, which the legalizer
put in the spine, beside the port buffer. The partitions leave no row and
no horizontal track below M7, so each north pin's wire runs through the
11.7 um north channel to the spine, where the nearest rows are, and the
input's driver (an x4, constraints/spb_environment.tcl) drives all of it.
In top-eco-8's final DEF, ls0_in_data[28] runs 141.7 um on M4 along the
channel (3.4 kOhm and 39.6 fF in its SPEF; 320.7 ps at input135/A at
sign-off), and ls0_in_data[29] beside it 138.8 um on M2. Repair cannot
shorten those wires: a buffer on them can only be legalized into the spine.

Probe: resistance-aware global route (not taken)
------------------------------------------------

The same probe with `global_route -resistance_aware` on top-drt-5's
hold.odb: ls0_in_data[27] fell below 246 ps, axi_wdata[7] stayed at
334.9 ps and axi_wvalid at 309.9 ps, and the flow's setup WNS went from
0.0 to -11.2 ps (TNS -50.9 ps). With `-critical_nets_percentage 10` as
well, the same figures. The global route flags stay as they were.

top-grt-p6: port buffer rows in the north channel (trial, not taken)
--------------------------------------------------------------------

In a second checkout, the four top rows of the north channel stayed whole
at the floor plan, and the place stage put the port buffers of the 428
north inputs outside the spine's span in them, at most 0.9 um from their
pins, as BUFx12 cells with a fixed placement, before global placement.
What each try met:

- A placement blockage over the rows outside the spine: the legalizer's
  check failed with the buffers and taps in it outside every row
  (DPL-0004, 469 instances). The rows' other sites then took 7,561 fixed
  fillers instead of the blockage.
- The buffers kept from change (dont_touch): hold repair stopped on an
  input's net (RSZ-3009, insert_buffer failed on fill_data[18]) until the
  input nets were kept as well; 36 hold buffers were then left unplaced
  within the legalizer's default reach (DPL-0036), which the top's other
  stages widen to 160 sites and 130 rows. At global route setup read
  -605.2 ps: ls1_in_data[42]'s buffer drove 95.5 fF straight to
  u_part1/ls_in_data[42], 2,449.8 ps of slew at the pin, and repair had
  left that net unbuffered while its driver was kept from change.
- The buffers not kept: the global route stage's repair resized 101
  instances up, the fixed buffers among them, and the placement check found
  198 overlaps (DPL-0033).

The patch stays out of the flow.

top-grt-p7: the north pins on a span centred on the spine
---------------------------------------------------------

The north pins keep their order and alternate M5 and M7 as before, but lie
on a span of 0.2 um per pin centred on the spine (flow/spb/floorplan.tcl,
north_pin_pitch in flow/spb/setup.tcl): 907 pins from 80.16 to 261.56 um,
so the farthest lies 68 um from the spine instead of 146 um. Each layer's
pins are then about 0.4 um apart, six M7 or eight M5 tracks. In a second
checkout, from synthesis to global route on part-route-5's views, against
top-drt-5:

.. list-table::
   :header-rows: 1

   * - global route
     - top-drt-5
     - top-grt-p7
   * - setup (flow, SS)
     - +7.3
     - +20.8
   * - hold (flow)
     - +0.6
     - +1.5
   * - cells
     - 26,615
     - 26,310
   * - wirelength (um)
     - 458,023
     - 416,550
   * - overflow
     - 0
     - 0

The slew probe on its global_route.odb finds the worst north input at
319.1 ps (ls1_in_data[31]) and two output buffers over the limit,
output659/Y 338.6 ps (ls1_out_data[49]) and output682/Y 320.8 ps
(ls1_out_tag[11]). These are u_part1's load-store nets: their port buffers
sit beside u_part1's pins in the south, and the wires run 150 um up the
spine to the north pins, over spine rows, where repair and the routed ECO
can buffer them; the global route stage's repair had not (41 slew misses
found in its second round, 1 buffer inserted). A repair_design session on
that database with the same parasitics and the 20% margin found 59 slew
misses, resized 16 cells and inserted 20 buffers, and took output659 and
output682, upsized to BUFx3, to 229.4 and 217.1 ps; the hold stage's slow
session runs the same repair. The floor plan check
(scripts/check_floorplan_top.tcl) passes on its database: north_order ls0
80.22-111.25 um up to axi 240.40-261.42 um, 30 buses with bit 0 westmost,
907 pins on the north edge.

top-drt-5 was stopped and the change committed; top-drt-6 is the flow from
the floor plan with it.

top-drt-6
---------

The flow at commit 53774f2's flow files, from the floor plan (`make
build/spb/routed.odb`, THREADS=4, detailed route at 12 threads), reproduced
top-grt-p7 to the global route (setup +20.8 ps, 416,550 um, 0 overflow).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - floor plan, place, clock tree, global route
     - 23 s, 71 s, 233 s, 156 s
     - as top-grt-p7
   * - hold, slow then fast session
     - 87 s, 1,736 s
     - no slew miss in the flow's view after the slow session; 165 hold buffers at FF; 26,575 cells, SLVT 0.8%
   * - detailed route
     - 10,222 s (2 h 50 min)
     - 24,080 markers after the first pass, 0 after the 22nd; 0 antenna violations. The flow's view with the route's extraction (both corners in one session): setup +147.0 ps (core_clk, SS); hold -30.5 ps (SS) and -29.3 ps (FF) from scan_in[18], -9.0 ps (SS) on axi_araddr into u_axi/ar_word, TNS of hold -2,345.7 ps; top-drt-4 read +170.4, -34.6 and -29.0 ps on the same report, which its routed ECO and metal-free ECO then closed

top-vt-8: top-drt-6's route with the metal-free ECO alone (probe)
------------------------------------------------------------------

In a second checkout with top-drt-6's build, `make VT_FROM_spb=routed
build/spb/final/spb.odb` ran the metal-free ECO on the route (15 cells and
19 clock cells changed flavour; the shift session left u_axi/ar_word[4] at
-36.2 ps with no clock cell left to speed up, FLW-0634), finish, and
`signoff run signoff/spb.toml`: SIGNOFF FAIL, 26 passed. It was not
recorded.

- Pass: macros (the top now matches part-route-5's abstract), placement,
  routing (0 router markers), DRC, LVS, IR drop (1.03%), equivalence,
  gate simulation, clocks, power (104.6 mW, an estimate).
- Setup passes in every mode and corner: +8.9 ps at func SS
  (ls1_in_tag[5] into u_part1).
- Hold fails where the routed ECO repairs it, which this probe left out:
  shift SS -35.1 ps and shift FF -38.3 ps (axi_araddr[5] into
  u_axi/ar_word[3], 36 endpoints at SS), func FF -0.6 ps (scan_in[19] into
  u_shuffle/u_crossbar/out_data[176]). top-drt-4's route read the same
  shift misses before its ECO (runs/top-eco-3.rst).
- Slew fails at 24 pins at SS, all of them u_part1's load-store inputs'
  port buffers: input261/A (ls1_in_tag[5]) 444.8 ps, input260/A
  (ls1_in_tag[4]) 444.7 ps, down to input232/A 332.3 ps. Those buffers sit
  beside u_part1's pins in the south, and each port's driver drives the
  150 um run up the spine from the north pin; repair in the hold stage,
  on global route parasitics, left those nets alone, and routed they read
  up to 1.7 times more. No input over the partitions misses any more.
- Layout picture of its final database (flow/common/image.py):
  runs/spb_layout_top-vt-8.png, with the north pins' wires gathered over
  the spine.
- record fails on the figures that changed (cell area 4,143.7 against
  4,332.7 um2, wirelength 359,453 against 401,641 um, hold).

The routed ECO's repair (flow/spb/eco.tcl) judges slew on placement
estimates, which read those straight spine runs lower still, and its pin
buffers serve partition pins only; as it stands it would not buffer these
24 port nets. The next step is a buffer on each input port net over the
limit on the routed extraction, at the spine's north end beside its pin,
in the routed ECO, before that ECO is run.

The shift-mode ECO session (flow/spb/eco_shift.tcl) was started on
top-drt-6's route in the main build and stopped after 30 minutes, still in
its hold repair (40 endpoints, -91.3 ps at its start with both corners
loaded; top-eco-7's session took 13 minutes from -50.9 ps), so that no run
was left going; it runs again from the route.
