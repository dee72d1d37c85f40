One route of the top, and make signoff side by side (release-1 to release-3)
===========================================================================

Slack is in ps. Every slack that involves an SRAM rests on its typical-only
model and is an estimate.

The cause
---------

The top of record (top-eco-10) was routed three times: top-drt-6's detailed
route (22 passes, 10,222 s at 12 threads), the routed ECO of top-eco-9,
which took every signal wire off and routed the die again (12,789 s), and
the ECO's closing session (22 passes, 7,176 s). `make signoff` from a clean
checkout added up to about 13 hours. Two things made the routes long:

- The routed ECO's repairs (partition pin buffers, long input port
  buffers, shift-mode hold) were found only on the routed extraction.
- The top's placement never converged. At density 0.68 the placer diverged
  at iteration 380 and kept its snapshot of iteration 363, with 22% overflow
  (GPL-0999 in build/spb/logs/place.log), so the legalizer packed the
  spine's narrow middle beside the constant banks (x 169 to 194 um), and
  the clock tree took it to 0.67 of its rows. top-drt-6's markers sat
  there:

  ========  =======  ==================  ======================================
  pass      markers  in x 172-182,       worst 5 um bin
                     y 115-155 um
  ========  =======  ==================  ======================================
  4         906      796                 (175, 140): 294
  8         285      281                 (175, 140): 196
  12        55       55                  (175, 135): 20
  16        8        8                   (170, 120): 6, staging clock roots
  20        2        2                   (175, 120): 2, M4 and V4
  ========  =======  ==================  ======================================

  600 of the markers at pass 4 name a net of partition 3's crossbar gather
  and 218 a staging slot clock. From pass 16 on every marker lies on a
  staging slot clock root net, which keeps the clock tree's double-spacing
  rule, where it crosses the M4 via pads under the M5 straps. No marker of
  passes 4 to 20 lay at a partition's pin edge; passes 0 to 3 wrote no
  report. runs/spb_congestion_drt6.png is the guides' map of that route
  (scripts/congestion_map.py) with pass 4's markers in white.

The changes
-----------

- The top is placed and routed on the partition's early views: the
  abstract of its floor plan and a Liberty view per corner from its global
  route (`make early-views-spb_part`), so that its stages run while the
  partition routes. The abstract obstructs every threshold implant and
  occupied routing layer over the whole outline, since the occupied
  boundary moved with the route (0.963 um from the north edge at the floor
  plan, 0.175 um routed) and the SLVT implants come with the clock tree;
  the partition's views step fails unless the final abstract is the same
  file.
- The global route stage buffers every partition pin over 140 ps and moves
  the buffer of every input port over 110 ps to the middle of its run, on
  its own estimate. A probe of top-drt-6 found that every pin over 200 ps
  routed had read at least 153.1 ps (outputs) and 191.8 ps (inputs) on its
  global route, and every port over 180 ps routed at least 116.5 ps
  (ls1_in_tag[5]: 230.9 ps estimated, 444.8 ps routed). Made inside an
  incremental global route, the buffers left the next repair on EST-0104
  ("inconsistent parasitics state", release-1, twice), so they come after
  the repair rounds, outside one, and the hold stage's first session
  repairs the nets they split.
- The hold stage repairs with one corner loaded a session: functional mode
  at SS (with slew and setup) and at FF, then shift mode at SS and at FF,
  with its SDC read on the global route's estimate, in two passes.
- The route stops on a net without guides (FLW-0607) or with guides 200 um
  beyond its pins (FLW-0609). After it, only threshold swaps remain: the
  metal-free ECO now also slows the cells of functional hold paths under
  5 ps where setup allows (FLW-0673 stops it if setup falls, seen to stop
  at -217.7 ps on a copy that slowed the 50 worst setup paths of
  top-drt-6's route).
- flow/spb/eco_shift.tcl, flow/spb/eco.tcl and flow/spb/eco_fix.tcl and
  their make rules are gone.
- The placement converges with the density penalty raised more slowly
  (max_phi_coef 1.02). At 0.68 it converged at iteration 1,196 with 2.3%
  less global route wirelength than the diverged run; at 0.60 the 5 um bins
  over 70% of their rows fell from 75 to 31 for 1% more wirelength than
  the diverged run, and 0.60 was taken. At the clock tree the spine's
  middle read 0.63 of its rows, against 0.67.
- The partition's repair targets come from part-route-5, re-timed stage by
  stage against sign-off (doc/plan.rst, "Flow and margins"): setup 13 ps,
  hold 11 ps, slew 35%, and its clock tree and global route stages read
  the SDC on estimated wires (the reference register had read 28 ps
  early). The metal-free ECO of the partition slows hold paths under 5 ps.
  On part-route-5's cts database the new global route stage ended at setup
  +13.5 and hold +11.0; on its routed database the new ECO's 9 swaps took
  hold from 0.6 to 5.5 ps.
- `make signoff` is one make with up to four jobs, with threads pinned so
  that their sum stays within the 15 cores (README, "Full sign-off run").

Correction to part-route-5's record: its global route stage read hold
+7.4 ps at FF, not +0.6; +0.6 first appears on the routed database.

release-1 and release-2
-----------------------

`make signoff` at 57ab5e7 in the build folder, stopped at the top's route:
its hold stage had read shift-mode hold at FF at +4.0 ps after a repair to
8 ps (repair_timing ended at +8.02, then legalization and the incremental
route took 4 ps). The hold stage then repaired in two passes, first to
11 ps (release-2): its functional FF session found 439 endpoints under
11 ps against 98 under 8 ps, and had not ended after 18 minutes, since
each hold buffer is routed again at once in the incremental global route.
release-2 was stopped there, and the hold stage repairs to the flow's 8 ps
in two passes.

release-1's hold stage on the converged placement:

==========  =====  =======  ==============  ===========
session     time   buffers  setup after     hold after
==========  =====  =======  ==============  ===========
func SS     144 s  28       +15.4 (core)    +8.2 (axi)
func FF     230 s  133                      +8.0
shift SS    249 s  39                       +5.5
shift FF    90 s   49                       +4.0
==========  =====  =======  ==============  ===========

In the global route stage 55 partition output nets, 265 input pins and 107
long input ports were buffered.

release-3
---------

`make signoff` at fc7dfc6 (the hold stage at 8 ps in two passes),
in the build folder: the stages whose inputs had not changed since
release-1 were kept (both levels' synthesis, the partition's floor plan,
placement, clock tree and global route, the top's floor plan, placement,
clock tree and global route), so the run started at the partition's route
and the top's hold stage. Threads as pinned: partition route 6, top stages
4, top route 9, partition sign-off run 6, top sign-off run 12.

============================  ==========  =======  ==========================
stage                         time (s)    threads  notes
============================  ==========  =======  ==========================
spb_part synth to global      718         4        from release-1
route
spb_part early views          126 each    1 each   side by side
spb_part route                7,590       6        12 passes, 0 markers
spb_part vt_eco, finish,      94, 109,    4, 1     0 setup swaps, 23 slew
views                         140 each             swaps, hold 5.4 before
                                                   and after
spb_part sign-off run         619         6        SIGNOFF PASS, 29 passed
spb_part scan, targets        93, 2       1        SCAN PASS, TARGET CHECK
                                                   PASS
spb floor plan to global      676         4        from release-1
route
spb hold stage                823         4        four sessions, two passes
spb route                     7,697       9        13 passes, 0 markers
spb extract, vt_eco,          17, 96,     4        280 swaps (43 setup, 247
vt_eco_shift                  75                   slew, 2 hold), 7 clock
                                                   swaps
============================  ==========  =======  ==========================

Router markers after each pass:

::

    spb        18,225 4,677 4,063 540 171 97 28 19 13 13 6 6 0     13 passes, 2 h 8 min at 9 threads
    top-drt-6  24,080 7,799 7,026 1,690 906 521 372 293 285 ... 0  23 passes, 2 h 50 min at 12 threads
    spb_part   21,669 5,335 4,360 558 105 47 26 17 3 3 3 0         12 passes, 2 h 6 min at 6 threads

After pass 4 the top's 171 markers lay in the spine's middle again, at
(170 to 180, 120 to 130) um and (175 to 185, 175) um, the narrow section
beside the constant banks (runs/spb_congestion_release-3.png, drawn by
`make congestion-map` from the routed database's guides with pass 4's
report). The top reached 0 markers after 13 passes, against top-drt-6's 23 (the
earlier records count them as 22, the last pass's index); the goal of about ten passes is not yet reached at either level.

The hold stage:

==========  =====  =======  ===========  ===========
session     time   buffers  after pass   after pass
                            0            1
==========  =====  =======  ===========  ===========
func SS     174 s  28                    +8.2 (axi)
func FF     270 s  133      +8.0         +8.0
shift SS    265 s           +5.5         +8.7
shift FF    114 s           +2.7         +8.1
==========  =====  =======  ===========  ===========

The partition's sign-off run (SIGNOFF PASS spb_part: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults), against
part-route-5:

==================  ==========================  ===========================
figure              part-route-5                release-3
==================  ==========================  ===========================
setup (func SS)     +3.6 (op_valid into the     +12.5
                    op queue's clock gate)      (gen_collector[1]...present
                                                [7]_reg to u_lane_low/
                                                operand_c[8]_reg/D)
hold (FF)           +0.6                        +5.5 (op_const[15] to
                                                u_op_queue/held_op[15]_reg)
hold (SS)           +24.6                       +21.5
worst slew (SS)     248.7 ps                    234.6 ps (u_writeback_
                                                shuffle/u_data/entry[355]
                                                _reg/SI)
clock slew (TT)     34.7 ps                     31.8 ps
IR drop             0.29%                       0.28%
cells               5,893 um2                   5,935.8 um2
wire                n/a                         281,510 um
power (estimate)    23.0 mW                     23.0 mW
router markers      0                           0
==================  ==========================  ===========================

The top's sign-off run: SIGNOFF FAIL spb (not signed off): 28 passed;
failed: slack, electrical; not applicable: frozen, antenna, rebuilt,
faults. Against top-eco-10:

==================  ==========================  ===========================
figure              top-eco-10                  release-3
==================  ==========================  ===========================
setup (func SS)     +6.4                        +20.1 (scan_in[9] to
                                                u_part2/scan_in[1])
hold func FF        +6.3                        +5.6 (fill_addr[8] to
                                                u_const_banks/buffer_bank
                                                _reg/D)
hold shift FF       +3.4                        -0.09 (axi_awaddr[9] to
                                                u_axi/aw_word[7]_reg/D)
hold SS             +25.8                       +19.0
worst slew (SS)     317.4 ps                    388.8 ps at part_in_buf114/A
                                                and 380.6 ps at
                                                part_in_buf180/A (fail)
clock slew (TT)     47.7 ps                     47.7 ps
router markers      0 (three routes)            0 (one route)
opens, shorts       0, 0                        0, 0
DRC, LVS            pass                        pass
IR drop             1.03%                       1.03%
cells               4,228.7 um2                 4,253.7 um2
wire                361,113 um                  366,530 um
power (estimate)    104.8 mW                    104.8 mW
==================  ==========================  ===========================

The slew misses are on part_op_data[47], from u_ingress/_0921_ (INVx4_R at
191.1, 212.9 um) to four partition input buffers at the north and south
partitions' pins, about 210 um across the spine. The hold stage's
functional SS session repairs slew on its own global route (no pin over at
its end); the three sessions after it route every net again and repair no
slew, and on the hold stage's database the pin reads 336.3 ps, 388.8 ps
routed. The metal-free ECO's slew pass judges output pins only, so the
driver kept its flavour. A probe of the functional SS session with
repair_design -max_wire_length 120 found 280 long wires, added 436
buffers in 285 nets and ended at setup -39.0 ps with two slew pins over, so
it was not taken.

The shift-mode hold miss: the hold stage read axi_awaddr[9] to
u_axi/aw_word[7]_reg/D at +10.0 ps at FF on its global route; routed, the
metal-free ECO's shift session read -8.8 ps and swapped 8 clock cells on
the capture path to -0.3 ps, after which none was left below the
reference; sign-off read -0.09 ps.

Project checks on release-3's final databases: SCAN PASS and TARGET CHECK
PASS at the partition, TARGET CHECK PASS at the top, IR LEVELS CHECK PASS
(0.28% and 1.03%), XPROP PASS. Flat timing (`make check-flat-timing`) fails
all four sessions:

- slew at part_in_buf114/A (388.8 ps at SS, 329.1 ps at FF), as in the
  top's sign-off, and at u_part2/hold5008/A (323.0 ps at SS), a partition
  hold buffer on scan_in[1] behind the top's input494 (BUFx4_L), whose
  wire into the pin the partition's view does not see;
- func SS setup -28.2 ps from scan_in[9] through input494 (308.5 ps of
  slew at the partition's first hold buffer) and nine hold buffers into
  u_part2/u_writeback_shuffle/u_data/entry[737]_reg/SI, where the top's
  sign-off on the view reads +20.1 ps;
- hold passes in every session (+6.0 ps at FF in both modes, +8.7 and
  +7.9 ps at SS).

The guard on the early abstract was seen to fail: with a copy of the
early abstract whose shf_out_data[8] pin was moved by 4 nm, the
partition's views step stopped with "The final abstract differs from the
early one", and the views were left as they were.

The summary of `make signoff` (170 minutes from its start at the
partition's route and the top's hold stage):

::

    build-spb_part           passed
    signoff-run-spb_part     passed SIGNOFF PASS spb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check-scan-spb_part      passed SCAN PASS
    check-targets-spb_part   passed TARGET CHECK PASS
    build-spb                passed
    signoff-run-spb          FAILED SIGNOFF FAIL spb (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
    check-scan-spb           passed SCAN PASS
    check-targets-spb        passed TARGET CHECK PASS
    check-flat-timing        FAILED FLAT TIMING FAIL: 4 of 4 sessions failed
    check-ir-levels          passed IR LEVELS CHECK PASS
    check-xprop              passed XPROP PASS
    9 passed, 2 failed or not run, 170 minutes

Along the critical path of a clean run, release-3's and release-1's stage
times add up to about 3 h 25 min: the partition to its global route (12
min), its early views (2 min), the top's floor plan to global route (11
min), hold stage (14 min), route (128 min), extraction and metal-free ECO
(3 min), finish (2 min), sign-off run (12 min) and flat timing (10 min).
That is an estimate; no clean run was made.

After release-3, the hold stage ends with a fifth session at SS
(slew_slow) that repairs slew and then setup, with the hold buffers kept,
each followed by legalization and a new estimate. On release-3's hold
database it found 18 nets over 224 ps (part_in_buf114/A at 326.6 ps),
inserted 7 buffers, and ended with no slew pin over and setup +12.8 ps at
SS; a first version that repaired setup before the new estimate ended at
-10.7 ps. Hold at FF on its result read +6.9 ps in the functional mode and
+6.7 ps in shift mode (axi_awaddr[9] to aw_word[7] +10.9 ps), against +8.0
and +8.1 before. This session has not been through a route.

The top's hold loss from the hold stage's estimate to the route, timed
by a probe at FF on release-3's hold database (global route estimate) and
its routed database (routed SPEF, before the metal-free ECO), one corner
and one mode a session, over the 2,471 endpoints under 15 ps routed:

============  ===============  =========  ========  ===================================
mode          start            endpoints  max loss  worst
============  ===============  =========  ========  ===================================
shift         registers        2,448      5.6       u_shuffle/u_staging/buffer_data[17]
                                                    _reg/SI (median 0.4)
shift         input ports      23         18.3      axi_awaddr[9] to u_axi/aw_word[7]
                                                    _reg/D, +10.0 to -8.3 (median 3.9)
func          registers        2,461      5.6       as in shift mode
func          input ports      23         3.5       fill_valid to u_const_banks/
                                                    fill_event_reg/D
============  ===============  =========  ========  ===================================

The stage's 8 ps covers the register paths; the AXI4-Lite write address
inputs in shift mode (aw_word[2], [3], [5], [7] and aw_held lost 8 to 18
ps) need about 15 ps more. A probe of the shift FF session with the
inputs taken 15 ps earlier than the SDC's minimum found 160 endpoints and
stopped in legalization (DPL-0036, 7 new hold buffers unplaced); it was
not taken.

Not run: `make signoff` from a clean clone. The runs did not use
`--record`, so runs/signoff.csv still holds the figures of part-route-5
and top-eco-10. After release-3, the top's sign-off run in `make signoff`
waits for the partition's sign-off run alone, not for its scan and
targets checks (mk/signoff.mk); release-3 ran with the earlier order.
