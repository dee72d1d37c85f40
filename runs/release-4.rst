release-4: make signoff from a clean clone, SIGNOFF PASS at both levels
=======================================================================

Slack is in ps. Every slack that involves an SRAM rests on its typical-only
model and is an estimate; so are power and IR drop.

What changed after release-3
----------------------------

- 0f1225a. The partition's Liberty views give each input pin the slew
  limit of the standard cells behind it, 320 ps (the kit's only
  max_transition), which write_timing_model leaves out; the views step
  checks that every input drives standard cells alone and that each named
  input got its limit once (tests/view_margins.tcl; the check first stopped
  on the model's two supply pins, which are now left without one). The
  top's repairs and sign-off now judge slew at the partitions' inputs:
  on release-3 u_part2's scan_in[1] read 322.9 ps on the view, unjudged.
- 0f1225a. The hold stage has a session at SS (pins_slow) that buffers
  again each partition pin over 140 ps on the hold buffers' routes, since
  every session routes all nets again (u_part2's scan_in[1]: 183.5 ps at
  release-3's global route, 177.4 ps on its hold database, 322.9 ps
  routed); the slew session after it repairs what the buffers split, as
  the buffers made in the database leave a repair in the same session on
  EST-0104.
- 0f1225a. The shift FF session repairs the AXI4-Lite inputs 12 ps earlier
  than the shift SDC takes them (20 ps of hold margin with the stage's 8),
  from release-3's loss of up to 18.3 ps on them; sign-off reads the SDC as
  written.
- 0f1225a. The top's shift-mode clock swaps (flow/spb/vt_eco_shift.tcl)
  time FF alone, as sign-off does, to a target of 5 ps.
- 4eeee90. test=shuffle ends with a directed case that catches the shuffle
  writeback's release guard stuck at 1 in u_part1 (runs/bench-2.rst,
  "Shuffle release guard").
- 140d053. The top's extraction waits for the partition's final abstract,
  which it reads (below).
- 82f3c19. The top's metal-free ECO takes paths to output ports to 20 ps
  of setup (below), and the pending rows spb:electrical and spb:slack are
  gone.

The run
-------

`make signoff SIGNOFF_ARGS=--record` in a clean clone of 0f1225a, with no
build folder, started at 22:05:12. It ran in three parts in the same build
folder; each stage reran only where its inputs' content had changed:

1. 0f1225a, 22:05 to 00:51 (166 min). The partition signed off (SIGNOFF
   PASS, 27 passed, with the lock item not applicable in that folder), its
   scan and targets checks passed. The top's route ended at 00:22, before
   the partition's (00:31), and its extraction stopped at once:
   "build/spb_part/views/spb_part.lef does not exist" (ORD-0001). The make
   rule lacked that prerequisite; in release-3 the partition's route had
   ended first. The partition's lane ran on to 00:51.
2. 140d053, 01:02 to 01:27 (25 min), from the top's extraction. The clone
   was moved to the folder where `signoff run` compares the locked limits
   (the lock item then passes). Partition SIGNOFF PASS, 28 passed. The top
   ended SIGNOFF FAIL with 27 passed: slack and electrical failed only on
   "nothing fails under the pending row spb:slack / spb:electrical: remove
   the row". Flat timing failed func SS setup by 0.8 ps at op_rel1_valid.
3. 82f3c19, 01:41 to 02:17 (36 min), from the top's metal-free ECO:
   every step passed.

From 22:05:12 to 02:17:45 is 4 h 13 min of wall clock, of which 3 h 47 min
ran and 26 min were the two stops for the fixes.

The summary of the last part::

    build-spb_part           passed
    signoff-run-spb_part     passed SIGNOFF PASS spb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-scan-spb_part      passed SCAN PASS
    check-targets-spb_part   passed TARGET CHECK PASS
    build-spb                passed
    signoff-run-spb          passed SIGNOFF PASS spb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-scan-spb           passed SCAN PASS
    check-targets-spb        passed TARGET CHECK PASS
    check-flat-timing        passed FLAT TIMING PASS
    check-ir-levels          passed IR LEVELS CHECK PASS
    check-xprop              passed XPROP PASS
    11 passed, 0 failed or not run, 36 minutes

Stage times (s) and threads, from ``build/BLOCK/logs/*.time``:

====================================  ============  =======  ============================================================
stage                                 time (s)      threads  notes
====================================  ============  =======  ============================================================
spb_part synth                        60            1
spb_part floorplan, place             28, 88        4
spb_part cts, global route            253, 218      4
spb_part early views                  128 each      1 each   three corners at once
spb_part route                        8,118         6        12 passes to 0 markers (release-3: 7,590 s, the same passes)
spb_part extract, vt_eco              22, 102       4
spb_part finish, stream, image        117, 8, 7     4, 1
spb_part views                        115 to 122    1 each   three corners at once
spb_part sign-off run                 720           6        in each of the three parts
spb_part scan, targets                117, 3        1
spb synth, floorplan, place           39, 23, 107   1, 4
spb cts, global route                 256, 189      4
spb hold stage                        1,108         4        six sessions, below
spb route                             5,740         9        13 passes to 0 markers
spb extract, vt_eco, vt_eco_shift     21, 135, 45   4
spb finish, stream, image             112, 17, 10   4, 1
spb sign-off run                      732           12       01:53:00 to 02:05:12
spb scan, targets, IR levels          753, 4, 1     1        beside flat timing
flat timing, four sessions            664           1        174, 162, 155, 173 s
xprop                                 6             1
====================================  ============  =======  ============================================================

The hold stage:

==========  =====  =======  ===========  ===========  =============
session     time   hold     after pass   after pass   setup at the
                   buffers  0            1            end (core)
==========  =====  =======  ===========  ===========  =============
func SS     102 s  29       +8.2 (axi)   +8.2         +19.2
func FF     447 s  149      +8.2         +8.2
shift SS    252 s  39       +7.9         +9.3
shift FF    105 s  101      +0.3         +8.0         (AXI4-Lite inputs
                                                      12 ps earlier)
pins SS     109 s  0                                  +16.3
slew SS     93 s   0                                  +12.8
==========  =====  =======  ===========  ===========  =============

The global route stage buffered 53 partition output nets, 2 partition input
pins and 103 long input ports; with the views' input limits its
repair_design had already buffered most nets into partition inputs
(release-3: 265 input pins). The pins session found no pin over 140 ps,
and the slew session repaired 20 nets with 6 buffers.

Router markers after each pass::

    spb        17,204 4,288 3,712 486 101 28 10 6 3 3 1 1 0   13 passes, 5,740 s at 9 threads
    release-3  18,225 4,677 4,063 540 171 97 28 19 13 13 6 6 0  13 passes, 7,697 s at 9 threads
    spb_part   21,669 5,335 4,360 558 105 47 26 17 3 3 3 0     12 passes, 8,118 s at 6 threads

After pass 4, 99 of the top's 101 markers lay in the spine's middle (x 165
to 185, y 110 to 200 um), 44 naming a staging slot clock and 51 a crossbar
gather net; after pass 8, 2 of 3 lay on one slot clock root at (177.8,
139.8) um on M4 and V3 and one at (179.6, 77.7) um between VSS and a
gather net. runs/spb_congestion_release-4.png is `make congestion-map` on
the routed database with pass 4's markers in white. Neither level reaches
0 in about ten passes (signoff/pending, route_passes).

The metal-free ECOs: the partition's as in release-3; the top's (part 3)
made 8 output port swaps, 256 slew swaps (249 and 7 in two rounds), 2 hold
swaps and no setup swap, and its shift session no clock swap (worst
shift-mode hold at FF +5.4 ps in that session).

Figures
-------

Layout pictures from the final databases (flow/common/image.py):
runs/spb_layout_release-4.png and runs/spb_part_layout_release-4.png.

The partition (identical to release-3's database: the partition's inputs
had not changed, and its route repeated pass for pass at 6 threads):

==================  ==========================  ===========================
figure              part-route-5                release-4
==================  ==========================  ===========================
setup (func SS)     +3.6                        +12.5 (gen_collector[1]
                                                .u_collector/present[7]_reg
                                                to u_lane_low/operand_c[8]
                                                _reg)
hold (FF)           +0.6                        +5.5 (op_const[15] to
                                                u_op_queue/held_op[15]_reg)
hold (SS)           +24.6                       +21.5
worst slew (SS)     248.7 ps                    234.6 ps (entry[355]_reg/SI
                                                of u_writeback_shuffle's
                                                u_data)
clock slew (TT)     34.7 ps                     31.8 ps
IR drop             0.29%                       0.28%
cells               5,893 um2                   5,935.8 um2
wire                n/a                         281,510 um
power (estimate)    23.0 mW                     23.0 mW
mutants             n/a                         27 of 30, 18 of 20
router markers      0                           0 (12 passes)
==================  ==========================  ===========================

The top, against top-eco-10 and release-3:

==================  ==============  ==============  ==========================
figure              top-eco-10      release-3       release-4
==================  ==============  ==============  ==========================
setup (func SS)     +6.4            +20.1           +12.9 (u_shuffle/u_staging
                                                    /slot_valid[11]_reg to
                                                    u_shuffle/u_crossbar/
                                                    out_data[209]_reg)
hold func FF        +6.3            +5.6            +5.4 (u_shuffle/u_staging
                                                    /buffer_data[1085]_reg to
                                                    buffer_data[1053]_reg)
hold shift FF       +3.4            -0.09           +3.9 (axi_wvalid to
                                                    u_axi/w_held_reg)
hold SS             +25.8           +19.0           +17.8 (shift, axi_wvalid),
                                                    +18.3 (func)
worst slew (SS)     317.4 ps        388.8 ps        279.6 ps (u_shuffle/
                                                    u_crossbar/out_data[243]
                                                    _reg/D)
clock slew (TT)     47.7 ps         47.7 ps         46.1 ps
router markers      0 (three        0 (one route)   0 (one route, 13 passes)
                    routes)
opens, shorts       0, 0            0, 0            0, 0
DRC, LVS            pass            pass            pass
IR drop             1.03%           1.03%           0.94% VDD, 1.03% VSS
cells               4,228.7 um2     4,253.7 um2     4,229.1 um2
wire                361,113 um      366,530 um      364,082 um
power (estimate)    104.8 mW        104.8 mW        104.8 mW
mutants             n/a             n/a             30 of 30, 20 of 20
==================  ==============  ==============  ==========================

Flat timing of both levels (part 3, flat-14), the worst in each session: func SS
setup +9.9 ps and hold +17.9 ps; func FF hold +5.4 ps; shift SS hold
+2.7 ps; shift FF hold +5.4 ps; no slew pin over its limit in the top or
any partition copy.

Shift-mode hold at FF on the AXI4-Lite inputs: the flow repaired them to
20 ps at its global route, and sign-off read +3.9 ps on axi_wvalid, so the
route and the ECO took about 16 ps from them, within the margin. The flow's
own last reading there (vt_eco_shift, FF alone) was +5.4 ps.

The output port miss of part 2
------------------------------

Sign-off times the top on its partitions' views, and the SDC counts each
port's budget from the register nearest the mean clock arrival
(/opt/signoff/sdc.tcl). On the views that is a top register
(u_shuffle/u_staging/buffer_data[3018]_reg, 516.9 ps at SS); flat timing
counts the partitions' registers too, and its reference
(u_part2/gen_collector[0].u_collector/gen_store[2].gen_beat[0].value[58]_reg)
took its clock at 501.6 ps. An output's budget there ends 15.3 ps
earlier: op_rel1_valid, from u_reset/u_core_sync/q_reg through the reset's
fan-out and output870, read +14.5 ps at sign-off and -0.8 ps flat. The
top's metal-free ECO now takes paths to output ports to 20.3 ps (15.3 ps
and its 5 ps setup margin): one round swapped 8 cells of the op_rel valid
paths' shared fan-out, and flat timing then read +9.9 ps at worst in func
SS. Inputs gain the same 15.3 ps of setup in flat timing and lose it in
hold, where flat timing passed (+5.4 ps at FF).

Not run, not met
----------------

- Neither level converges in about ten route passes (13 and 12).
- The partition's mutants leave 3 of 30 and 2 of 20 (as before); the
  shuffle guard's mutant made in every copy is not caught (runs/bench-2.rst).
- Each sign-off run wrote its figures to runs/signoff.csv (`--record`);
  the file holds the last run's figures at each level.
