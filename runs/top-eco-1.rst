Top: ECOs on the routed top-drt-4
=================================

Every run here starts from top-drt-4's routed database (runs/top-route-4.rst),
on drt-6's signed-off partition views. Slack is in ps; figures from the
flow's reports are marked as such, the others are sign-off's (signoff 1.6d).

Shift-mode hold in the flow (eco_shift)
---------------------------------------

Sign-off read hold in shift mode at -38.1 ps SS and -13.0 ps FF on
top-drt-4, axi_araddr to u_axi/ar_word, while the flow, which times the
func SDC alone, saw none. A session with the shift SDC
(flow/spb/eco_shift.tcl) first read +28.3 ps at SS and found no path from
axi_araddr at all: with scan_en held at 1 by case analysis, OpenSTA passes
no clock edge through a clock gate whose test enable is 1, so every register
behind one, u_axi's among them, was untimed. With scan_en left free the same
session read -50.9 ps SS and -21.4 ps FF on the same path. The difference
from sign-off (12.8 ps and 8.4 ps) is the ports' reference register, which
the SDC takes nearest the mean at both corners when both are loaded
(u_release/rel_tag[10]_reg, against sign-off's
u_shuffle/u_crossbar/out_data[48]_reg at SS alone).

With the stage's hold margin of 8 ps, 90 endpoints failed, and the repair
legalized the whole spine every few buffers, about once a minute (14
legalizations in 15 minutes); it was stopped. With no margin, 24 endpoints
failed and 40 hold buffers met them (flow: SS 0.0 ps, FF +0.8 ps), in
842 to 886 s.

Routed ECO (top-eco-1, top-eco-2)
---------------------------------

The functional session (flow/spb/eco.tcl) on eco_shift's database buffered
90 partition output nets, repaired 266 slew misses (73 resized, 92 buffers
in 196 nets), 16 setup endpoints (flow WNS +13.9 ps, 3 cells resized) and
43 hold endpoints (49 buffers), and sent 604 nets to be routed again.

- top-eco-1: its detailed route ended pass 0 at 1,605,168 markers, with 7,242
  nets whose pins the route did not reach and 4,094 nets broken apart, far
  more than the about 700 nets that the two sessions sent to be routed; the
  router then stopped on signal 11 (1,160 s, 19.7 GB). Both sessions had
  extracted their database in the session that then changed and saved it,
  and extract_parasitics drops the router's patches from the database it
  reads (top-vt-1, below); whether that caused the broken nets was not
  established.
- In a session on the routed database that took one net off a pin and put
  it back between ``global_route -start_incremental`` and
  ``-end_incremental``, the guide count stayed at 259,437 and four sampled
  nets kept their guides.
- top-eco-2: with the SPEF from a session of its own
  (flow/spb/extract.tcl), the route stopped 4 s into pass 0 with DRT-1231:
  u_shuffle/u_staging/buffer_data[165]_reg/SE has no access point.
- top-eco-3: the ECO also routes again the nets of every cell within 1 um
  of a changed one (5,824 nets beside the 606 changed ones). Pass 0 ended
  at 26,043 markers in 17 min 9 s, with no broken net; top-drt-4's pass 0,
  from no routes at all, ended at 24,506 in 17 min 54 s. The router thus
  routes the whole top again, and a route of the top took about four hours
  (top-drt-4), so the run was stopped in pass 1 and no routed ECO database
  exists.

Metal-free ECO (top-vt-1 to top-vt-3)
-------------------------------------

ASAP7's R, L and SL cells of one name share outline, pins and obstructions
on every metal (a comparison of the three LEFs: only the threshold layers
differ, and the pins come in the same order), so a flavour swap leaves every
route as it is. flow/spb/vt_eco.tcl swaps flavours on the routed database,
and checks that no cell was added, moved or removed.

- top-vt-1: ``repair_timing -sequence vt_swap`` met setup with 3 swaps in
  the flow's view (+13.9 ps), and 248 slew swaps followed. Sign-off (stopped
  during its DRC) found the 9 nets of the 3 repair_timing swaps
  without routes (parasitics and LVS opens), no router patch anywhere, and
  827 (M2), 3,209 (M3) and 2,107 (M4) corner spacing markers: the session
  had extracted its own database before saving it.
- top-vt-2: setup swaps by swapMaster alone, on the worst path's data cells
  (10 cells, then 16), slew swaps as before (206 and 42 drivers, 232 cells in
  all), and the SPEF from flow/spb/extract.tcl. A second session
  (flow/spb/vt_eco_shift.tcl, shift SDC, scan_en free) brought the capture
  clock of the shift-mode hold misses earlier: 17 swaps, each giving a clock
  buffer or gate below the ports' reference register the next faster
  flavour, the one nearest the register first (u_axi's ar, aw and w branches, the divider's
  gate and the divider's delay buffers; the last, for a flow miss of 0.6 ps,
  was clkbuf_1_1_0_core_clk, a level-1 buffer of the top's register tree).
  Sign-off: SIGNOFF FAIL with 24 checks passed; every slack item passed, and
  the slack check failed only on its pending row, under which nothing failed
  any more. Flat timing on it (flat-3) failed func SS: setup -0.5 ps
  (below) and a port register of the top 56.8 ps from the mean, against a
  bound of 55.6 ps; the swap of clkbuf_1_1_0_core_clk had moved the top's
  mean insertion from 482.2 to 474.3 ps.
- top-vt-3: a clock cell that clocks more than a tenth of the top's
  registers now stays. 15 swaps on 13 clock cells (two gates went from R to
  L and then SL), and the loop
  stopped at delaybuf_21_core_clk (2,142 registers). Flow shift hold: SS
  +0.8 ps, FF -2.9 ps (TNS -11.3 ps), which the flow's reference register
  reads 8 to 13 ps worse than sign-off. The top finishes from this database.

Both sessions end with the same guard (check_flavour_only in
flow/spb/eco_common.tcl). ``make test-flavour-guard`` on the routed database
passes it an unchanged database and a flavour swap, and it stopped a moved
cell (FLW-0623), a resized one (FLW-0624) and a new one (FLW-0622). With the
guard moved into that procedure, both sessions wrote the same databases,
byte for byte, as before.

Sign-off run (top-vt-3)
-----------------------

``signoff run signoff/spb.toml -j 7 --record``: SIGNOFF OPEN, 25 checks
passed; every miss stands under a pending row, and spb:slack is removed.

================  ==========================================================
check             top-vt-3
================  ==========================================================
slack             every item passes. Setup: func SS +23.7 (op_valid to the
                  ingress clock gate), TT +107.2, FF +144.0; shift SS
                  +396.3. Hold: func SS +12.0 (op_data[24] to u_ingress),
                  TT +10.9, FF +6.0 (u_shuffle/u_staging/buffer_data[266]
                  to [316]); shift SS +12.7, TT +10.3, FF +6.0
electrical        14 pins over 320 ps at SS (56 in top-drt-4): 12 staging
                  registers on shf_out_data[245] at 336 ps, a net that
                  u_part3's output pin drives alone; wire2062/A 329 ps;
                  u_shuffle/u_crossbar/out_data[242]_reg/D 327 ps
routing           the route's 4 markers (runs/top-route-4.rst)
drc               M4.AUX.3 2 at the router's short; the M6.AUX.3 markers of
                  top-drt-4 are gone in the same deck window (below)
lvs               6 of 7 items pass; 1 short, VDD to clknet_0 of
                  u_shuffle/u_staging/slot_clock[27], the router's marker
every other       passes (lock, design, bench, coverage, mutants, gatesim,
                  equiv, structure, crossings, grid, power, ir, clocks, sdc,
                  corners, constrained, exceptions, parasitics, macros,
                  placement, size, rtl, levels, goals)
================  ==========================================================

Figures: power 104.89 mW (an estimate: the SRAMs have a typical-only model),
wire length 398,590 um, 22,986 timed endpoints, SLVT 1.15% of the top's
cells.

Checks on top-vt-3's final database and sign-off outputs
--------------------------------------------------------

- ``make check-flat-timing`` (flat-4, drt-6 with top-vt-3): FLAT TIMING
  FAIL, 1 of 4 sessions. func SS: setup -0.5 ps, 1 endpoint; hold +12.0 ps;
  port register clocks within 51.7 ps of the 480.6 ps mean (bound
  55.6 ps). func FF, shift SS and shift FF pass (hold +1.4, +11.1 and
  +1.4 ps).
- The failing path runs from u_part2/u_op_queue/ready_reg through the top's
  op-valid logic into u_part1's op clock gate. Its last top cell,
  u_ingress/_1510_ (AND2x2, SL already), drives op_valid into all four
  partitions, 79.6 fF, and the flat run finds 596 ps of slew at
  u_part1/input142/A, the partition's input buffer, against the library's
  320 ps. The partition's Liberty view has no slew limit on its input pins,
  so neither sign-off run sees that slew, and the top's flow on the view
  reads the path at +107.6 ps. It needs a buffer, and so a routed ECO.
- ``make check-flat-timing`` with the slew check added to the script
  (flat-5, the same sign-off outputs): FLAT TIMING FAIL, 4 of 4 sessions.
  Every pin is held to its Liberty slew limit at the top and in each copy.
  At SS, in both modes, 615 pins of the top are over 320 ps (worst
  wire2062/A at 420 ps; most are the staging registers on shf_out_data
  nets, which a partition output pin drives alone, at up to 410 ps), and
  129 pins inside the copies (the input buffers and the hold buffers on the
  input nets; worst u_part1/input142/A at 596 ps, u_part0 10 pins, u_part1
  54, u_part2 51, u_part3 14). At FF, 29 pins in u_part1 and 26 in u_part2
  (worst u_part1/hold4317/A at 475 ps), the south partitions' inputs. The
  top's sign-off, on the partition's view, finds 14 pins up to 336 ps: on
  the view those nets' slew reads lower than the partition's own output
  buffers give in the flat run, and the view has no slew limit on its
  inputs. Both need buffers at the top.
- ``make check-ir-levels``: 0.294% + 1.029% = 1.323%, limit 3.0%, PASS.
- ``make check-targets-spb``: SLVT 1.15%, the floor plan check passes:
  TARGET CHECK PASS.
- ``make check-scan-spb``: 20 chains, 0 bits wrong, SCAN PASS.

The M6.AUX.3 markers of top-drt-4 (27, at y = 243.46 um) sat at the top's
VIA56 vias onto the partitions' topmost M6 VSS strap. In that run's deck
window, at the first of them (x = 9.73 um), an M6 shape 0.18 um tall
(243.443 to 243.623 um) stood out of the strap (243.465 um up) beside the
via's own. That run's stream still drew the top's VIA56 cell under the name
that a different partition via cell has. In the same window of top-vt-3,
whose stream renames the top's cell, that shape is gone and so are the
markers. A second draw of deck windows (``--only drc --seed 2``, another 182
of the 910) found the same 2 M4.AUX.3 markers at the short and no other.
