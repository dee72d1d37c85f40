Top: the new flow's detailed route
==================================

The top was routed in detail on the flow of commit 695bd23 (a tie cell for
each input, core straps 1.5 um from the partitions), from the hold stage
hold-4, at 8 threads (top-drt-4), with the pass limit and marker reports of
commit d253c12. The partitions are drt-6's signed-off views throughout.

hold-4
------

================================  ============
figure                            hold-4
================================  ============
setup SS (slow session)           +7.5
hold SS, axi_clk / core_clk       +8.4 / +8.1
hold FF, axi_clk / core_clk       +8.1 / +8.0
hold buffers                      80 SS, 182 FF
slow session repair               15 slew buffers, 4 resized
run time                          178 s slow, 3,642 s fast
================================  ============

Slack is in ps from the flow's reports (build/spb/reports/hold_*_timing.txt),
one corner loaded a session. The fast session legalized the design eight
times during hold repair, as in hold-3, and took 3.5 times hold-3's time;
the cause was not traced.

Detailed route (top-drt-4)
--------------------------

=========  =======  ============  =====================================
iteration  markers  elapsed       where
=========  =======  ============  =====================================
0          24,506   18 min
1          8,557    27 min
2          7,517    24 min
3          1,599    22 min
4          774      13 min        nearly all in the crossbar, x 160-200 um; 8 on M6
5-7        582-269  22 min
8          242      8 min         crossbar, M2 to M5; none on M6
9-11       189-70   23 min
12-15      31-26    18 min
16         5        24 min        stubborn tiles
17-20      5        19 min
21-24      4        35 min        route stops at its pass limit
=========  =======  ============  =====================================

In top-drt-3, on the flow before those fixes, about 60 markers stayed on M6
at the partitions' pin edges from iteration 12 on. Here no marker is on M6
after iteration 4: the tie cells and the strap halo removed them, as the
route probe had shown.

The markers that stay lie in the crossbar at x = 179.1 to 179.8 um, between
signal or clock wires on M3 and M4 and the VDD via stack from the M2 rails
to an M5 strap there (Metal Spacing, one Short and one cut spacing on V3,
build/spb/reports/route_drc.rpt-20.rpt):

- Short, M4: VDD and clknet_0 of u_shuffle/u_staging/slot_clock[27] at
  (179.77, 151.46);
- Metal Spacing, M4, and cut spacing, V3: clknet_0 of slot_clock[44] at
  (179.1, 151.0);
- Metal Spacing, M3: VDD and u_shuffle/u_crossbar/g_part[0].u_gather/_0359_
  at (179.82, 121.23); a fifth, M3 at (179.82, 118.53), cleared in pass 21.

The route took 14,293 s (3 h 58 min) at 8 threads and 16.0 GB. Antenna
check: 0 nets, 0 pins.

Finish and sign-off run (top-drt-4)
-----------------------------------

The routed database was finished without an ECO (``FINISH_FROM=routed``,
commit d253c12's flow) and judged by ``signoff run signoff/spb.toml -j 10
--record`` (signoff 1.6d): SIGNOFF FAIL, 22 checks passed.

================  ==========================================================
check             top-drt-4
================  ==========================================================
clocks            passes; its pending row (95.7 ps in top-drt-1) is removed
ir                passes, VDD 0.94%, VSS 1.03% against 2.0%; row removed
routing           4 router markers, above; 1 short
slack             setup func SS -31.2 ps, 6 endpoints, TNS -61.3 ps
                  (u_shuffle/out_beat[0] to g_lane[2].u_select/select[31]);
                  func hold passes at SS, TT, FF; shift hold -38.1 ps SS
                  (17 endpoints), -16.4 ps TT, -13.0 ps FF, axi_araddr to
                  u_axi/ar_word
electrical        slew over 320 ps on 56 pins at SS, worst output500/Y
                  400 ps, most at output port buffers, some crossbar
                  out_data registers
drc               spb_part not drawn as in its library; M4.AUX.3 2 at the
                  short; M6.AUX.3 27 at y = 243.46 um in pairs every 1.8 um
                  from x = 9.8 um, cause not traced; 29 judged markers
lvs               not traced, since spb_part differed from its library
every other       passes (lock, design, bench, coverage, mutants, equiv,
                  structure, crossings, grid, power, sdc, corners, ...)
================  ==========================================================

Figures from the run: 23,764 cells at synthesis, wire length 398,590 um,
power 104.88 mW (an estimate: the SRAMs have a typical-only model), die
87,760 um2.

The setup path runs from out_beat[0] through an INVx11 on 54 loads and a
BUFx24 on 59 into a lane's select logic; the finish stage's own report,
which writes the extraction and reads it back for each corner, read the
same -31.2 ps. The route stage's report, which times extract_parasitics
with both corners loaded, read +170.4 ps setup and -34.6 ps hold at SS on
the same database, and so did the first ECO try (below).

The stream
----------

The GDS differed from the library in two ways, both in the flow's stream
script, not in the layout:

- the partition's GDS carries its standard cells, and a plain read added
  them to those read from the kit, so each standard cell in spb_part was
  drawn twice (every layer of spb_part held twice the partition's shapes);
- one via cell of the top's DEF shared its name with one of the partition's
  and differed from it (VIA_VIA56_2_2_66_58).

flow/spb/stream.py fills each cell once and renames a conflicting top via
cell. On top-drt-4's DEF the streamed spb_part then matches the partition's
GDS cell for cell (a klayout comparison of every cell's shapes and
instances). ``signoff run signoff/spb.toml --only lvs`` on the GDS that
flow/spb/stream.py streamed from top-drt-4's DEF then passed 6 of 7 items:
the GDS matches the database, and the one miss is the router's short of
VDD to clknet_0 of slot_clock[27]. The DRC deck has not run on that GDS; on the GDS of the first mend alone
(standard cells once, via cell not yet renamed) it found the same rule
markers as the full run (M4.AUX.3 2, M6.AUX.3 27) and the via cell's
difference.

ECO (not completed)
-------------------

The first ECO try read the extraction with both corners loaded, found no
setup miss and 349 hold misses that sign-off does not see, inserted 584
hold buffers and was stopped during its detailed route. With the extraction
read back for each corner (commit of flow/spb/eco.tcl after d253c12) a
second try buffered 90 partition output nets, repaired 277 slew misses
(100 buffers, 77 resized), 16 setup endpoints (flow WNS +13.9 ps) and 43
hold endpoints, and was in its detailed route at the end of the session.
Shift-mode hold is not timed by the ECO, which reads the func SDC only.

Checks on the final database
----------------------------

- ``make check-ir-levels``: partition 0.294% + top 1.029% = 1.323%, limit
  3.0%, PASS.
- ``make check-targets-spb``: SLVT 0.78%, outline 342.14 x 256.50 um,
  channels 6.00 to 11.78 um, pin sides and order, layers: TARGET CHECK PASS.
- ``make check-flat-timing`` (flat-2, drt-6 with top-drt-4): FLAT TIMING
  FAIL, 2 of 4 sessions. func SS: setup -31.2 ps (7 endpoints, the top's
  path above), hold +10.8 ps; func FF passes (hold +1.4 ps); shift SS: hold
  -39.5 ps (17 endpoints, axi_araddr to u_axi/ar_word, as in sign-off);
  shift FF passes. Link, SPEF annotation of every copy, check_setup and the
  port register clocks (within 51.8 ps of the 480.7 ps mean, bound 55.6 ps)
  pass in every session. flat-1's -106.7 ps hold on the top's status paths
  is gone.
- ``make check-scan-spb``: 20 chains, 0 bits wrong, SCAN PASS.
