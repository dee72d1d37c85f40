Runs
====

One row per run that decided something. Figures are at the SS corner with
OCV and uncertainty unless the column says otherwise; they rest on the
SRAMs' typical-only timing model, so every slack that involves a bank is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-c4
     - spb_part
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 44,815 cells
     - part-place-1.rst
   * - place-1
     - spb_part
     - global placement
     - -10.3
     - -23.5
     - not timed
     - 0
     - not run
     - 140.6 x 108.8 um core, 54.0%
     - part-place-1.rst
   * - bench-1
     - spb, spb_part
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 250 per kcycle, 13 cycles
     - bench-1.rst
   * - cts-1
     - spb_part
     - clock tree
     - -2.3
     - -2.3
     - -1.8 (FF)
     - n/a
     - not run
     - 8,990 um2 cells, 59%
     - part-route-1.rst
   * - grt-1
     - spb_part
     - global route
     - -393.3
     - -1,910
     - -0.3 (FF)
     - 0
     - not run
     - 9,059 um2 cells, 60%
     - part-route-1.rst
   * - drt-1
     - spb_part
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - about 7,000 router markers in iteration 2
     - as grt-1
     - part-route-1.rst
   * - top-place-1
     - spb
     - placement (by hand, stand-in partition views)
     - -667 (scan_en), -233 (crossbar)
     - -55,485
     - not timed
     - not finished
     - not run
     - 342.1 x 256.5 um die
     - top-place-1.rst
   * - bench-2
     - spb, spb_part
     - bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 100% lines and branches; mutants 29 of 30 (spb), 27 of 30 (spb_part)
     - bench-2.rst
   * - cts-2
     - spb_part
     - clock tree
     - not read
     - not read
     - 7,021 hold buffers
     - n/a
     - not run
     - n/a
     - part-route-2.rst
   * - cts-3
     - spb_part
     - clock tree
     - +0.5
     - 0
     - +7.2 (FF)
     - n/a
     - not run
     - 367 hold buffers
     - part-route-2.rst
   * - grt-2
     - spb_part
     - global route, stopped by GRT-0183
     - -84.8
     - -242
     - -65.7 (FF)
     - 0
     - not run
     - clock layers M4-M6
     - part-route-2.rst
   * - grt-3
     - spb_part
     - global route, stopped
     - -70.8 (initial)
     - -4,368
     - -109.8 (FF, initial)
     - 0
     - not run
     - M2 0.5, M3 0.4 adjustment
     - part-route-2.rst
   * - grt-4
     - spb_part
     - global route
     - -3.2
     - -3.2
     - +2.8 (FF)
     - 0
     - not run
     - 8,684 um2 cells, 57%, SLVT 1.1%
     - part-route-2.rst
   * - drt-3
     - spb_part
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 2,323 router markers after iteration 4
     - as grt-4
     - part-route-2.rst
   * - grt-5
     - spb_part
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - not cleared in 61 iterations
     - not run
     - 0.5 adjustment on every layer
     - part-route-2.rst
   * - drt-4
     - spb_part
     - GDS and sign-off run, detailed route stopped after three iterations
     - -23.3 (sign-off, SS)
     - -44.2 (flow, SS)
     - -27.5 (sign-off, FF)
     - 0
     - 6,306 router markers, 275 DRC markers beyond stock, 299 LVS shorts
     - 5,812 um2 cells, 53.8% placed, SLVT 1.1%
     - part-route-2.rst
   * - grt-6
     - spb_part
     - clock tree, stopped by DPL-0036
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - bank row, 4 um pin strips; 285 cells unplaced
     - part-route-3.rst
   * - grt-7
     - spb_part
     - placement, stopped by DPL-0036
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - channels at 40%; 314 cells unplaced
     - part-route-3.rst
   * - grt-8
     - spb_part
     - global route, stopped by GRT-0228
     - -437.6 (tree)
     - -10,622 (tree)
     - -60.4 (FF, tree)
     - 0 (initial)
     - not run
     - banks clocked at 575 ps on leaf nets
     - part-route-3.rst
   * - grt-9
     - spb_part
     - global route
     - +5.2
     - 0
     - -2.2 (FF)
     - 0
     - not run
     - bank clock buffers; 1,599 hold buffers
     - part-route-3.rst
   * - drt-5
     - spb_part
     - detailed route, stopped in iteration 2
     - n/a
     - n/a
     - n/a
     - 0
     - 4,736 router markers after iteration 1
     - as grt-9
     - part-route-3.rst
   * - grt-10
     - spb_part
     - global route
     - +5.0
     - 0
     - +8.0 (FF)
     - 0
     - not run
     - slew fixes; 8 clock pins over 60 ps at TT
     - part-route-3.rst
   * - grt-11
     - spb_part
     - global route
     - +5.4
     - 0
     - +8.0 (FF)
     - 0
     - not run
     - channels cell-free; 0 clock pins over 60 ps at TT, 54.01% placed
     - part-route-3.rst
   * - drt-6
     - spb_part
     - GDS, views and sign-off run (SIGNOFF PASS)
     - +4.2 (sign-off, SS)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 5,869 um2 cells, 54.01% placed, SLVT 1.19%
     - part-route-3.rst
   * - flat-1
     - spb with four spb_part
     - flat timing, four sessions
     - -51.2 (func, SS)
     - -115.5
     - -106.7 (SS), -69.0 (FF)
     - n/a
     - n/a
     - drt-6 and top-drt-1 sign-off outputs
     - part-route-3.rst
   * - top-grt-6
     - spb
     - global route
     - -270.9
     - -807
     - -0.8 (SS), -36.2 (FF)
     - 0 after 33 rounds
     - not run
     - 26,074 cells, SLVT 1.2%
     - top-route-1.rst
   * - top-grt-8
     - spb
     - global route, stopped by GRT-0228
     - -2,641.8 (initial)
     - -854,259 (initial)
     - -705.8 (SS, initial)
     - 0 after 47 rounds
     - not run
     - 539 north port buffers, adjustment 0.25
     - top-route-1.rst
   * - top-grt-9
     - spb
     - global route
     - +6.0
     - 0
     - +6.3 (SS), -0.9 (FF)
     - 0 after 5 rounds
     - not run
     - 26,724 cells, SLVT 0.8%, 539 north port buffers
     - top-route-1.rst
   * - top-grt-10
     - spb
     - global route
     - +9.9
     - 0
     - +2.6 (SS), -2.5 (FF)
     - 0 after 4 rounds
     - not run
     - 26,016 cells, SLVT 0.8%
     - top-route-1.rst
   * - top-drt-1
     - spb
     - GDS and sign-off run, detailed route stopped after two iterations
     - -0.8 (sign-off, SS)
     - -0.8 (flow, SS)
     - -106.7 (sign-off, SS)
     - 0
     - 6,605 router markers, 302 LVS shorts
     - 4,114 um2 cells, SLVT 0.83%
     - top-route-1.rst
   * - top-grt-11
     - spb
     - global route, on drt-6 views
     - +5.9
     - 0
     - +1.5 (SS, axi_clk holds left out)
     - 0
     - not run
     - 26,699 cells, SLVT 0.8%
     - top-route-2.rst
   * - hold-1
     - spb
     - hold stage, one corner a session
     - -4.5 (slow session)
     - -4.5
     - +8.5 (SS), +8.0 (FF)
     - 0
     - not run
     - 26,930 cells, 231 hold buffers
     - top-route-2.rst
   * - hold-2
     - spb
     - hold stage with slew and setup repair (scratch)
     - +6.0 (slow session)
     - 0
     - +8.5 (SS), +8.0 (FF)
     - 0
     - not run
     - 234 hold buffers
     - top-route-2.rst
   * - top-drt-2
     - spb
     - detailed route of hold-1, unfinished at the session's end
     - n/a
     - n/a
     - n/a
     - 0
     - 172 router markers after iteration 8
     - n/a
     - top-route-2.rst
   * - hold-3
     - spb
     - hold stage with slew and setup repair, on top-grt-11
     - +6.0 (slow session)
     - 0
     - +8.5 (SS), +8.0 (FF)
     - 0
     - not run
     - 234 hold buffers
     - top-route-3.rst
   * - top-drt-3
     - spb
     - detailed route of hold-3, stopped in iteration 28
     - n/a
     - n/a
     - n/a
     - 0
     - 64 to 81 router markers from iteration 12 on, about 60 on M6 at the partitions' pin edges
     - n/a
     - top-route-3.rst
   * - xbar-pad-1
     - spb
     - scratch: padding and density 0.58, hold stage stopped
     - +6.5 (global route)
     - n/a
     - -11.1 (SS), -14.0 (FF)
     - 0
     - not run
     - wirelength 483,461 um
     - top-route-3.rst
   * - top-grt-12
     - spb
     - global route with a tie cell for each input and the partition halo
     - +9.6
     - 0
     - +7.5 (SS), -2.7 (FF), two corners
     - 0
     - route probe 0 markers
     - wirelength 458,906 um
     - top-route-3.rst
   * - hold-4
     - spb
     - hold stage of top-grt-12, slow then fast session
     - +7.5 (slow session)
     - n/a
     - +8.1 (SS), +8.0 (FF), flow
     - 0
     - not run
     - 80 + 182 hold buffers
     - top-route-4.rst
   * - top-drt-4
     - spb
     - detailed route of hold-4 (24 passes), finish without ECO, sign-off run
     - -31.2
     - -61.3
     - func passes; shift -38.1 (SS), -13.0 (FF)
     - 0
     - 4 router markers; DRC and LVS stopped at the stream's doubled standard cells
     - wirelength 398,590 um; IR 0.94% VDD, 1.03% VSS
     - top-route-4.rst
   * - flat-2
     - spb with four spb_part
     - flat timing, four sessions
     - -31.2 (func, SS)
     - -61.8
     - func +10.8 (SS), +1.4 (FF); shift -39.5 (SS)
     - n/a
     - n/a
     - drt-6 and top-drt-4 sign-off outputs
     - top-route-4.rst
   * - top-eco-1
     - spb
     - shift-mode hold session, functional ECO on top-drt-4; detailed route stopped after pass 0 (signal 11)
     - +13.9 (flow)
     - n/a
     - flow shift +0.0 (SS), +0.8 (FF)
     - n/a
     - pass 0: 1,605,168 markers, 4,094 broken nets
     - 40 + 49 hold buffers, 90 partition output buffers
     - top-eco-1.rst
   * - top-eco-2
     - spb
     - as top-eco-1, SPEF from its own session; route stopped at DRT-1231
     - +13.9 (flow)
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - top-eco-1.rst
   * - top-eco-3
     - spb
     - as top-eco-2, neighbours' nets routed again; stopped in pass 1
     - +13.9 (flow)
     - n/a
     - n/a
     - n/a
     - pass 0: 26,043 markers (a route of the whole top)
     - 6,430 nets to route
     - top-eco-1.rst
   * - top-vt-1
     - spb
     - metal-free ECO with repair_timing's swaps, extraction in the same session; sign-off stopped in DRC
     - n/a (9 nets without parasitics)
     - n/a
     - shift -38.1 (SS)
     - n/a
     - 9 open nets, up to 3,209 corner spacing markers a layer (no patches)
     - 248 slew swaps
     - top-eco-1.rst
   * - top-vt-2
     - spb
     - metal-free ECO (setup, slew, 17 shift clock swaps), finish, sign-off run
     - +17.6
     - 0
     - +6.0 (FF), every mode and corner passes
     - n/a
     - the route's 4 markers; M4.AUX.3 2
     - 232 cells swapped, 17 clock swaps
     - top-eco-1.rst
   * - flat-3
     - spb with four spb_part
     - flat timing, four sessions
     - -0.5 (func, SS)
     - -0.5
     - func +23.8 (SS); port register 56.8 ps from the mean, bound 55.6
     - n/a
     - n/a
     - drt-6 and top-vt-2 sign-off outputs
     - top-eco-1.rst
   * - top-vt-3
     - spb
     - as top-vt-2 with 15 shift clock swaps (no cell over a tenth of the registers), finish, sign-off run: SIGNOFF OPEN
     - +23.7
     - 0
     - +6.0 (FF), every mode and corner passes
     - n/a
     - the route's 4 markers; M4.AUX.3 2; 1 LVS short
     - 232 cells swapped, 15 clock swaps on 13 cells; SLVT 1.15%
     - top-eco-1.rst
   * - flat-4
     - spb with four spb_part
     - flat timing, four sessions: 3 of 4 pass
     - -0.5 (func, SS)
     - -0.5
     - func +12.0 (SS), +1.4 (FF); shift +11.1 (SS), +1.4 (FF)
     - n/a
     - n/a
     - drt-6 and top-vt-3 sign-off outputs
     - top-eco-1.rst
   * - flat-5
     - spb with four spb_part
     - flat timing with the new slew check, four sessions: all fail
     - -0.5 (func, SS)
     - -0.5
     - func +12.0 (SS), +1.4 (FF); shift +11.1 (SS), +1.4 (FF)
     - n/a
     - slew: SS 615 top pins and 129 in the copies over 320 ps; FF 55 in u_part1 and u_part2
     - drt-6 and top-vt-3 sign-off outputs
     - top-eco-1.rst
   * - top-eco-4
     - spb
     - routed ECO with 237 partition output and 235 input pin buffers; detailed route stopped 4 s into pass 0 (DRT-1231 at buffer_data[165]_reg/SE)
     - flow +13.9 before the pin buffers, -9.9 after (placement estimates)
     - n/a
     - flow FF -11.4 (placement estimates)
     - n/a
     - n/a
     - 980 changed nets
     - top-eco-2.rst
   * - top-eco-5
     - spb
     - as top-eco-4 with every net routed from its guides (17 passes, 3 h 21 min), metal-free ECO on it, finish, sign-off run: SIGNOFF FAIL
     - +19.3
     - 0
     - func +12.7 (SS), +6.7 (FF); shift -29.7 (FF) on unrouted AXI4-Lite input nets
     - n/a
     - 0 router markers, no judged DRC marker; 53 nets unrouted (no guides), open in routing and LVS
     - 27,707 cells; 176 slew swaps; power 105.02 mW (estimate)
     - top-eco-2.rst
   * - flat-6
     - spb with four spb_part
     - flat timing, four sessions: all fail (annotation on top-eco-5's 53 unrouted nets)
     - -1.3 (func, SS; ls1_in_data[19] into u_part1)
     - -1.3
     - func +13.1 (SS), +1.4 (FF); shift -17.9 (SS), -13.2 (FF) on the unrouted AXI4-Lite nets
     - n/a
     - slew: SS 11 top pins over 320 ps (new partition output buffers' inputs), none in the copies; FF none
     - drt-6 and top-eco-5 sign-off outputs
     - top-eco-2.rst
   * - top-vt-4
     - spb
     - top-vt-3's chain rebuilt with the scripts that take their database by name (VT_FROM_spb=routed), finish, sign-off run: SIGNOFF OPEN
     - +23.7
     - 0
     - +6.0 (FF), every mode and corner passes
     - n/a
     - as top-vt-3: the route's 4 markers; M4.AUX.3 2; 1 LVS short
     - 232 cells swapped, 15 clock swaps on 13 cells; every sign-off figure equal to top-vt-3's
     - top-eco-2.rst
   * - views-ocv
     - spb_part
     - drt-6's views written again with each input constraint raised by its derated paths' difference from the nominal ones (852 per view), same LEF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ls_in_data[19] slow setup -14.8 to +6.0 ps
     - top-eco-3.rst
   * - top-eco-6
     - spb
     - routed ECO with a full global route after the incremental one, detailed route 6 passes (2 h 15 min at 8 threads), metal-free ECO on the new views, finish, sign-off run: SIGNOFF FAIL, 26 passed
     - -792.1 (output setup, SS, 61 port endpoints; the global route's detours of 63 port nets); func setup -10.9
     - n/a
     - -5.8 (FF, 2 scan-in endpoints)
     - 0 (6,252 nets globally routed in 34 rounds)
     - routing 1 marker (M3 spacing); drc and lvs pass; slew 18 pins, capacitance 58 output buffers up to 145.2 fF
     - 27,707 cells; 227 cells swapped for setup and slew, 12 clock swaps on 11 cells; power 105.1 mW (estimate)
     - top-eco-3.rst
   * - eco-grt-2
     - spb
     - routed ECO to the end of its full global route (ECO_STOP_AFTER_GRT=1), every signal wire taken off first
     - n/a
     - n/a
     - n/a
     - 0 after 5 rounds; 28,478 nets in 41 s; no net without guides, none over 200 um beyond its pins
     - n/a
     - as top-eco-6 before the route
     - top-eco-3.rst
   * - top-vt-5
     - spb
     - top-vt-3's chain (VT_FROM_spb=routed) on the views with on-chip variation, finish, sign-off run: SIGNOFF OPEN, 25 passed
     - +18.9 (func, SS; ls1_in_data[42] into u_part1)
     - 0
     - +6.0 (FF), every mode and corner passes
     - n/a
     - as top-vt-3: the route's 4 markers; M4.AUX.3 2; 1 LVS short; slew 14 pins up to 336 ps
     - 241 cells swapped, 15 clock swaps on 13 cells; power 104.9 mW (estimate)
     - top-eco-3.rst
   * - flat-7
     - spb with four spb_part
     - flat timing, four sessions: all fail (slew; func SS also setup)
     - -0.5 (func, SS; u_part2 op_ready to u_part1's op clock gate)
     - -0.5
     - func +12.0 (SS), +1.4 (FF); shift +11.1 (SS)
     - n/a
     - slew: SS 615 top pins and 129 in the copies, FF 55 in the copies
     - drt-6 and top-vt-5 sign-off outputs
     - top-eco-3.rst
   * - part-route-4
     - spb_part
     - trial outside the flow: 366 port buffers moved beside their pins after global placement, routed (5 passes, 0 markers), finish, views, sign-off run: SIGNOFF FAIL, 24 passed
     - -4.1 (SS, 2 endpoints inside)
     - -6.3
     - +0.4 (FF)
     - 0
     - slew 4 pins at SS up to 334.7 ps (output302/A); data ports at most 44.5 ps on the partition alone
     - 38,770 cells; power 22.98 mW (estimate)
     - top-eco-3.rst
   * - part-route-5
     - spb_part
     - the flow from synthesis with port buffers beside their pins, a 30% slew margin and the metal-free ECO (48 swaps), finish, views, sign-off run: SIGNOFF PASS, 27 passed
     - +3.6 (sign-off, SS; op_valid into u_op_queue's clock gate)
     - 0
     - +0.6 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS clean; worst slew 248.7 ps
     - 38,901 cells, 5,893 um2, 54.08% placed, SLVT 1.36%; power 23.0 mW (estimate)
     - part-route-5.rst
   * - top-vt-6
     - spb
     - default chain (VT_FROM_spb=routed) with the sign-off read order, on drt-6's views, finish, sign-off run: SIGNOFF OPEN, 25 passed
     - +9.2 (func, SS)
     - 0
     - +1.5 (shift, FF)
     - n/a
     - as top-vt-5: the route's 4 markers, M4.AUX.3 2, 1 LVS short, slew 14 pins up to 336 ps
     - 232 swaps, 13 clock swaps
     - part-route-5.rst
   * - flat-8
     - spb with four spb_part
     - flat timing on part-route-5 and top-vt-6: all four fail
     - -14.6 (func, SS; ls1 inputs into u_part1)
     - -21.1
     - func +9.7 (SS), +0.6 (FF)
     - n/a
     - slew: SS 1 top pin and 30 copy pins (op_data hold buffers in u_part1 and u_part2), FF 1 copy pin
     - part-route-5 and top-vt-6 sign-off outputs
     - part-route-5.rst
   * - top-eco-7
     - spb
     - routed ECO (pin buffers, every wire off, full global and detailed route, 14 passes) and metal-free ECO on drt-6's views, sign-off run: SIGNOFF FAIL, 25 passed
     - +8.5 (func, SS)
     - 0
     - -0.3 (shift, FF; axi_araddr[9])
     - 0
     - 0 router markers, DRC and LVS clean; slew 1 pin 320.7 ps (input135/A)
     - 27,707 cells; power 105.0 mW (estimate)
     - part-route-5.rst
   * - top-vt-7
     - spb
     - top-eco-7's ECO database with the metal-free ECO on part-route-5's views, sign-off run: SIGNOFF FAIL, 21 passed
     - as top-eco-7
     - n/a
     - -0.3 (shift, FF)
     - n/a
     - macros: 12 differences from the abstract that the layout was made with; levels and record also fail, since that checkout held no sign-off run of part-route-5 (its power then read 13.3 mW without the partitions')
     - second checkout
     - part-route-5.rst
   * - flat-10
     - spb with four spb_part
     - flat timing on part-route-5 and top-eco-7 (probe across partitions): 2 of 4 fail
     - -11.3 (func, SS; six ls1 inputs into u_part1)
     - -40.4
     - func +15.4 (SS), +0.6 (FF); shift +0.9 (SS), +0.6 (FF)
     - n/a
     - slew: no copy pin over at SS or FF; 1 top pin (input135/A, 320.7 ps) at SS
     - part-route-5 and top-eco-7 sign-off outputs
     - part-route-5.rst
   * - top-eco-8
     - spb
     - top-eco-7's ECO database with the metal-free ECO, shift-mode clock swaps aimed at 3 ps, finish, sign-off run on drt-6's views: SIGNOFF OPEN, 28 passed (recorded)
     - +6.3 (func, SS; ls1_in_data[42] into u_part1)
     - 0
     - +0.7 (shift, FF); func +1.1 (FF)
     - 0
     - 0 router markers, DRC and LVS clean; slew 1 pin 320.7 ps (input135/A)
     - 27,707 cells, 4,333 um2, SLVT 1.08%; power 105.0 mW (estimate)
     - part-route-5.rst
   * - flat-9
     - spb with four spb_part
     - flat timing on drt-6 and top-eco-8: func SS and shift SS fail, FF passes
     - +2.8 (func, SS)
     - 0
     - func +17.6 (SS), +1.3 (FF); shift +2.3 (SS), +1.3 (FF)
     - n/a
     - slew: 8 top pins at SS (7 partition output buffers up to 353.3 ps, input135/A); func SS port register clock 57.0 of 55.6 ps
     - drt-6 and top-eco-8 sign-off outputs
     - part-route-5.rst
   * - top-cts-p5
     - spb
     - trial outside the flow: the top's 904 port buffers moved beside their pins, on part-route-5's views, from synthesis; stopped in the clock tree stage (DPL-0036 on 2 of 789 hold buffers)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - part-route-5.rst
   * - top-drt-5
     - spb
     - the flow on part-route-5's views from the floor plan (north pins over the whole edge), detailed route at 12 threads, stopped in its fourth pass for top-grt-p7
     - +7.3 (flow, global route)
     - n/a
     - +0.6 (flow, global route)
     - 0 (458,023 um)
     - 7,142 markers after the third pass; slew probe on hold.odb: axi_wdata[7] 334.9 ps at wire2474/A
     - 26,615 cells at global route
     - top-drt-6.rst
   * - top-grt-p6
     - spb
     - trial outside the flow: 428 north inputs' port buffers as fixed BUFx12 cells in four rows at the top of the north channel, the rows' other sites filled; to global route
     - -605.2 (flow, global route; ls1_in_data[42]'s buffer drove 95.5 fF to u_part1, 2,449.8 ps of slew)
     - n/a
     - n/a
     - n/a
     - with the buffers not kept from change: 198 overlaps after the resizer upsized fixed cells (DPL-0033)
     - n/a
     - top-drt-6.rst
   * - top-grt-p7
     - spb
     - trial in a second checkout: north pins on a span of 0.2 um per pin centred on the spine, to global route
     - +20.8 (flow, global route)
     - n/a
     - +1.5 (flow, global route)
     - 0 (416,550 um)
     - slew probe: 2 output buffers over 320 ps on ls1 nets over spine rows (338.6 ps), which a further repair took to 229.4 ps
     - 26,310 cells at global route
     - top-drt-6.rst
   * - top-drt-6
     - spb
     - the flow at 53774f2 on part-route-5's views, north pins on the span, from the floor plan through the detailed route (12 threads, 22 passes, 2 h 50 min); shift-mode ECO session started
     - +147.0 (flow, route extraction)
     - 0
     - -30.5 (flow, both corners in one session; scan_in[18])
     - 0 (global route)
     - 0 router markers, 0 antenna violations
     - 26,575 cells; 359,453 um of wire
     - top-drt-6.rst
   * - top-vt-8
     - spb
     - probe: top-drt-6's route with the metal-free ECO alone (VT_FROM_spb=routed), finish, sign-off run: SIGNOFF FAIL, 26 passed (not recorded)
     - +8.9 (func, SS; ls1_in_tag[5] into u_part1)
     - 0
     - -38.3 (shift, FF; axi_araddr into u_axi, repaired by the routed ECO, left out here); func FF -0.6
     - n/a
     - 0 router markers, DRC, LVS, macros and IR pass; slew 24 ls1 input port buffers up to 444.8 ps
     - 26,575 cells, 4,143.7 um2; power 104.6 mW (estimate)
     - top-drt-6.rst
   * - top-eco-9
     - spb
     - the flow at 780f7c8 from top-drt-6's route: shift-mode ECO (129 hold buffers), routed ECO with 47 long input ports' buffers moved to the middle of their runs, full route (17 passes), metal-free ECO, finish, sign-off run (recorded): SIGNOFF FAIL, 25 passed
     - +6.2 (func, SS)
     - 0
     - -1.8 (shift, FF; axi_wstrb[1] into u_axi/w_strb[1]_reg); func +25.5 SS, +5.0 FF
     - 0 (global route)
     - 7 router markers and 1 short in u_crossbar/g_part[3].u_gather; DRC, macros and IR pass; slew passes (worst 317.5 ps)
     - 27,175 cells, 4,226.2 um2; 361,039 um of wire; power 104.8 mW (estimate)
     - top-eco-9.rst
   * - flat-11
     - spb with four spb_part
     - flat timing on part-route-5 and top-eco-9 (`make check-flat-timing`): 4 of 4 pass
     - +6.2 (func, SS)
     - 0
     - func +24.6 (SS), +0.6 (FF); shift +24.6 (SS), +0.6 (FF)
     - n/a
     - slew: no pin over its limit at either level; every port register clock within its bound
     - part-route-5 and top-eco-9 sign-off outputs
     - top-eco-9.rst
   * - top-eco-10
     - spb
     - the flow at f16dbde from top-eco-9's routed ECO: closing session (34 shift-mode hold buffers at FF, detailed route of 22 passes from the ECO's wires, 2 h), metal-free ECO, finish; sign-off runs (recorded): SIGNOFF FAIL, 26 passed, on top-eco-9's pending rows alone, then with them removed SIGNOFF PASS, 29 passed
     - +6.4 (func, SS)
     - 0
     - +3.4 (shift, FF; axi_wvalid into u_axi/w_held_reg); func +25.8 SS, +6.3 FF
     - 0 (incremental global route)
     - 0 router markers, 0 opens, 0 shorts; DRC, LVS, macros and IR pass; slew passes (worst 317.4 ps)
     - 27,209 cells, 4,228.7 um2; 361,113 um of wire; power 104.8 mW (estimate)
     - top-eco-10.rst
   * - flat-12
     - spb with four spb_part
     - flat timing on part-route-5 and top-eco-10 (`make check-flat-timing`): 4 of 4 pass
     - +6.4 (func, SS)
     - 0
     - func +24.6 (SS), +0.6 (FF); shift +24.6 (SS), +0.6 (FF)
     - n/a
     - slew: no pin over its limit at either level; every port register clock within its bound
     - part-route-5 and top-eco-10 sign-off outputs
     - top-eco-10.rst
   * - release-1
     - spb, spb_part
     - `make signoff` at 57ab5e7 (partition margins from part-route-5, top placed on the partition's early views, converged placement at 0.60, pin and port buffers at global route, hold stage of four one-corner sessions); stopped at the top's route
     - +15.4 (func SS, hold stage)
     - 0
     - +4.0 (shift FF, hold stage, after a repair to 8.0)
     - 0 (global route)
     - not routed
     - 55 partition output nets, 265 input pins and 107 long ports buffered
     - release-3.rst
   * - release-2
     - spb, spb_part
     - as release-1 with the hold stage in two passes to 11 ps; stopped in the functional FF session (439 endpoints under 11 ps, not ended after 18 minutes)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - release-3.rst
   * - release-3
     - spb_part
     - `make signoff` at fc7dfc6: route on 6 threads (12 passes, 7,590 s), metal-free ECO (23 slew swaps, no hold swap needed), finish, views; sign-off SIGNOFF PASS, 29 passed (not recorded)
     - +12.5 (func SS)
     - 0
     - +5.5 (FF); +21.5 (SS)
     - 0 (global route)
     - 0 router markers; DRC, LVS pass; worst slew 234.6 ps
     - 5,935.8 um2 of cells; 281,510 um of wire; power 23.0 mW (estimate)
     - release-3.rst
   * - release-3
     - spb
     - `make signoff` at fc7dfc6 on the partition's early views: hold stage (four sessions, two passes), one route on 9 threads (13 passes, 7,697 s), metal-free ECO (280 swaps, 7 clock swaps), finish; sign-off SIGNOFF FAIL, 28 passed (slack, electrical; not recorded)
     - +20.1 (func SS)
     - 0
     - -0.09 (shift FF, axi_awaddr[9] into u_axi/aw_word[7]_reg); func +5.6 FF, +19.0 SS
     - 0 (global route)
     - 0 router markers, 0 opens, 0 shorts; DRC, LVS, IR pass; slew 388.8 ps at 2 pins (fail)
     - 4,253.7 um2 of cells; 366,530 um of wire; power 104.8 mW (estimate)
     - release-3.rst
   * - flat-13
     - spb with four spb_part
     - flat timing on release-3's sign-off outputs (`make check-flat-timing`): 4 of 4 fail
     - -28.2 (func SS, scan_in[9] into u_part2's scan chain)
     - -28.2
     - +6.0 (FF, both modes)
     - n/a
     - slew: part_in_buf114/A 388.8 ps (SS), u_part2/hold5008/A 323.0 ps (SS)
     - release-3 sign-off outputs
     - release-3.rst
   * - release-4
     - spb_part
     - `make signoff` from a clean clone of 0f1225a (resumed at 140d053 and 82f3c19 in the same build folder): route on 6 threads (12 passes, 8,118 s), metal-free ECO (23 slew swaps), finish, views with input slew limits; sign-off SIGNOFF PASS, 28 passed (recorded)
     - +12.5 (func SS)
     - 0
     - +5.5 (FF); +21.5 (SS)
     - 0 (global route)
     - 0 router markers; DRC, LVS pass; worst slew 234.6 ps
     - 5,935.8 um2 of cells; 281,510 um of wire; power 23.0 mW (estimate)
     - release-4.rst
   * - release-4
     - spb
     - the same `make signoff`, on the partition's early views: hold stage (six sessions; AXI4-Lite inputs 20 ps in shift FF; pin session), one route on 9 threads (13 passes, 5,740 s), metal-free ECO (259 swaps, 8 of them for output port budgets), no clock swap; sign-off SIGNOFF PASS, 29 passed (recorded)
     - +12.9 (func SS)
     - 0
     - +3.9 (shift FF, axi_wvalid into u_axi/w_held_reg); func +5.4 FF, +18.3 SS
     - 0 (global route)
     - 0 router markers, 0 opens, 0 shorts; DRC, LVS, IR pass; worst slew 279.6 ps
     - 4,229.1 um2 of cells; 364,082 um of wire; power 104.8 mW (estimate)
     - release-4.rst
   * - flat-14
     - spb with four spb_part
     - flat timing on release-4's sign-off outputs (`make check-flat-timing`): 4 of 4 pass
     - +9.9 (func SS)
     - 0
     - +2.7 (shift SS); +5.4 (FF, both modes)
     - n/a
     - no slew pin over its limit
     - release-4 sign-off outputs
     - release-4.rst
   * - bench-3
     - spb, spb_part
     - bench on the RTL at 9f41871: test=linkloss and test=power_up fail (return credits, divider at power-up), the other ten runs pass; all twelve pass after 8b885e1 and 8c24ba9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power_up fails from 7 of 1000 random starts at 9f41871, from none after the mends
     - bench-3.rst
   * - release-5
     - spb_part
     - `make signoff` from clean clones of 807e627 to 291ec07 in one build folder: route on 12 threads (12 passes, 7,505 s), metal-free ECO, finish, views; sign-off SIGNOFF PASS, 28 passed (recorded)
     - +10.8 (func SS)
     - 0
     - +5.9 (FF); +24.7 (SS)
     - 0 (global route)
     - 0 router markers; DRC, LVS pass
     - 6,022.6 um2 of cells; 286,022 um of wire; power 23.0 mW (estimate)
     - release-5.rst
   * - release-5
     - spb
     - the same `make signoff`, on the padded early views: hold stage (resumed after DPL-0036 in shift FF), one route on 9 threads (9 passes, 7,994 s), metal-free ECO with the clock-trunk swaps (291ec07, 140 cells to SL); sign-off SIGNOFF PASS, 29 passed (recorded); before the trunk swaps also SIGNOFF PASS, setup +8.3
     - +49.1 (func SS, ls1_in_data[48] into u_part1)
     - 0
     - +5.3 (FF, both modes); +20.9 (SS)
     - 0 (global route)
     - 0 router markers; DRC, LVS, IR pass
     - 4,262.2 um2 of cells; 364,564 um of wire; power 105.3 mW (estimate)
     - release-5.rst
   * - release-5 flat
     - spb with four spb_part
     - flat timing on release-5's sign-off outputs: 2 of 4 fail before the trunk swaps (hold -3.4 func SS, -3.5 shift SS; staging registers 80.5 ps off the mean), 4 of 4 pass after
     - +10.8 (func SS)
     - 0
     - +20.9 (SS); +5.3 (FF, both modes)
     - n/a
     - no slew pin over its limit
     - release-5 sign-off outputs
     - release-5.rst
   * - release-5 budgets
     - spb with four spb_part
     - `make check-budgets` on release-5's sign-off outputs after the trunk swaps: fails 9 rows at SS and 1 at FF (16 and 3 before)
     - -116.2 (u_part1 shf_out_valid, output max)
     - n/a
     - -4.4 (u_part3 shf_out_data[42], output min)
     - n/a
     - n/a
     - n/a
     - release-5.rst
