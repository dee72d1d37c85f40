Views with on-chip variation, the routed ECO's second full route (top-eco-6), port buffers at the partition's pins (part-place-2)
================================================================================================================================

Slack is in ps. Probe figures come from OpenROAD sessions on the named
databases with their extraction, as the flow reads them; sign-off figures
are signoff 1.6d's, flat figures the project's flat timing script's.

Why the views changed
---------------------

flat-6 (runs/top-eco-2.rst) missed setup at func SS by 1.3 ps on
ls1_in_data[19] into u_part1's load-store input register, where the top's
sign-off on the partition's views read +19.3 ps at worst. A probe of
top-eco-5's ECO database read that path at +14.3 ps on the views; flat, it
was 15.6 ps worse. The next four ls1 input pins showed the same gap: 18.9,
14.8, 14.8 and 13.9 ps.

On the partition alone (final database, its extraction, the views' SDC,
slow corner), the path from ls_in_data[19] to u_lsu/in_data[19]_reg has
202.8 ps of data delay (falling, ideal input slew), 212.6 ps of early
capture clock and a 15.8 ps setup time: the pin needs +6.0 ps of setup. The
slow view wrote -14.8 ps. Written again with every derate at 1.0, the view's
constraints came out the same to the last digit, and the path read +108.8 ps
of slack at derate 1.0 against +75.5 ps derated: write_timing_model takes
its setup and hold constraints from nominal delays and leaves
set_timing_derate (5% on cells, 10% on the SRAMs) out of them. The parent
derates its own cells and the model's delay arcs, not a constraint, so the
block's internal clock and data paths lost their variation at the top.

flow/common/views.tcl now measures, for every input pin and data edge, the
worst path to a register or macro, derated and with every derate at 1.0,
and raises the pin's setup constraint by (A + S) nominal less (A + S)
derated and its hold constraint by (A - S) derated less (A - S) nominal (A:
the input's arrival, S: the worst slack). flow/common/view_margins.tcl does
the rewrite and stops on anything it can't apply once;
`make test-view-margins` (in CI) checks it on small models and was seen to
fail on a margin subtracted instead of added, and on a rewrite that raised
nothing. The views of drt-6 written this way (same LEF, byte for byte):

.. list-table::
   :header-rows: 1

   * - view
     - constraints raised
     - setup, most raised
     - hold, range
   * - slow
     - 852 of 852
     - 105.2 ps at scan_en (a 1583 ps constraint); 26.9 ps at shf_in_data[31] among the others
     - 16.8 to 27.4 ps
   * - fast
     - 852 of 852
     - 70.5 ps at scan_en
     - 10.2 to 15.1 ps
   * - typical
     - 852 of 852
     - 83.4 ps at scan_en
     - not listed

ls_in_data[19] at slow: setup +20.2 ps (rising) and +20.8 ps (falling), to
+6.0 ps. On top-eco-5's ECO database the probe then read ls1_in_data[19]
at -6.6 ps (flat-6: -1.3), ls1_in_data[45] at -1.3 (0.2), [58] at 1.5
(7.7) and [41] at 2.9 (9.6): 1.5 to 6.9 ps under flat, where they had
been 13.9 to 18.9 ps over it. Func hold at FF on the partitions' input pins
stayed over 40 ps in that probe, and shift mode read the same misses with
both views.

Not changed, and measured: the model's clock-to-output arcs. At
u_part3/rel_tag[3] into u_release/rel_tag[27]_reg the fast view gave hold
+25.7 ps where flat-6 read +17.2 ps; at u_part1/ls_out_data[43] to
ls1_out_data[43] the slow view gave setup +16.4 ps where flat read +10.5
ps. Written with every derate at 1.0, those arcs read +31.3 and -3.0 ps, no
closer, so the arcs stay as write_timing_model writes them, and flat
timing judges those paths. The output transition of the model is its
driver's: ls_out_data[43] reads 257 ps at the top's pin, where the
partition alone reads 355 ps at the port and flat-6 319 ps at the top's
buffer beyond it; that is the cause of flat's slew misses (below).

top-eco-6: the routed ECO with a full global route
--------------------------------------------------

`make VT_FROM_spb=eco build/spb/final/spb.odb` from top-drt-4's routed
database, on drt-6's views as they stood before the change above (the
ECO stage read them at its start; vt_eco, vt_eco_shift, the finish stage
and sign-off read the new ones). The shift session and the repair were as
in top-eco-5 (40 shift hold buffers; 237 output nets and 235 input pins
buffered; 980 changed nets and 5,177 neighbours). The incremental global
route again left 53 nets without guides; the full global route that
followed routed 6,252 nets in 34 rounds against overflow (17 min 50 s),
and left none without guides. The detailed route took 6 passes and 2 h 15
min at 8 threads and ended at 2 markers (M3 and M4 spacing to the supplies
at x 179.6 to 179.8 um, beside the VDD via stacks where top-drt-4's
markers were); the whole stage 9,547 s.

The full global route had routed those 6,252 nets around the wires of all
the others: 63 nets from output buffers in the spine to north pins (52 of
ls1_out_data, 8 of op_rel2_tag, op_rel1_valid, op_rel2_valid and
ls2_in_credit) went round the south and west edges of the die, 270 to
374 um of guides beyond their pins' half perimeter; ls1_out_data[43] had
577 um of guides for 204 um, and 120 fF with 1.1 ns of wire at its output
buffer. vt_eco met -887.9 ps there and stopped after 7 rounds.

Sign-off (signoff 1.6d): SIGNOFF FAIL, 26 passed. drc and lvs pass (the 53
nets are routed); routing fails on 1 M3 spacing marker; slack fails:
output setup -792.1 ps at SS on 61 of 414 port endpoints (the detours),
func SS setup -10.9 ps on 15 endpoints, ls1_in_data[38] into u_part1 the
worst (the new views), hold -5.8 ps at FF on 2 scan-in endpoints in the
shuffle lanes in both modes (u_shuffle/g_lane[3].u_select/select[11]_reg/SI,
which vt_eco_shift left at -5.8 ps with no clock cell left to speed up);
electrical fails on slew (18 pins at SS, up to 475 ps) and capacitance
(58 output buffers, up to 145.2 fF against 92.16). Power 105.1 mW
(estimate). Flat timing was not run on it.

Two tries to route the 112 nets with guides over 50 um beyond their pins
again on this database, with every other wire kept, in a stage of their
own, left every guide as it was: neither taking a net off one pin and
putting it back nor swapping its driver's master and back made the
incremental global route route it again (63 nets still over 200 um; the
check that found them stopped the stage both times). The stage was not
kept.

flow/spb/eco.tcl now takes every signal wire off before the full global
route, and stops before the detailed route if a net's guides run over
200 um beyond its pins (FLW-0609; `make test-detour-guard`, which finds
the 63 nets on top-eco-6's database and none on top-drt-4's, and was seen
to fail when given top-drt-4's as the bad one). Its test to the end of the
global route (eco-grt-2, ECO_STOP_AFTER_GRT=1, same inputs): the full
global route routed all 28,478 nets in 41 s with 5 rounds against
overflow and ended at none; no net without guides, none over 200 um. The
detailed route after it has not been run.

top-vt-5 and flat-7: the top of record on the new views
-------------------------------------------------------

top-vt-3's chain again (VT_FROM_spb=routed: top-drt-4's routed database,
vt_eco, vt_eco_shift, finish), on the views above, in a clone of this
state with the build's databases copied in; top-drt-4 itself, and its
hold stage, ran on the views before the change (`make -o` kept them). vt_eco met setup in 5
rounds, from -31.2 ps (u_shuffle/g_lane[2].u_select/select[31]_reg/D)
through the ls1 inputs into u_part1 (-0.4 ps at ls_in_data[58], 0.2 ps at
[19], 4.3 ps at [41]), 35 cells swapped, and then slew in 2 rounds (206
and 42 drivers): 241 cells in all. vt_eco_shift sped up 15 clock cells (13
cells) and left u_axi/ar_word[5]_reg/D at -2.9 ps in its own view.

Sign-off (signoff 1.6d): SIGNOFF OPEN, 25 passed. Setup +18.9 ps at SS
(ls1_in_data[42] into u_part1), +107.2 ps at TT, +144.0 ps at FF; hold
func +12.0 ps at SS and +6.0 ps at FF, shift +12.7 ps and +6.0 ps; open
under their rows as in top-vt-3: routing (4 markers with the M4 short),
drc (2 M4.AUX.3), lvs (the short) and electrical (14 pins up to 336 ps).
Power 104.9 mW (estimate). `make check-scan-spb` (20 chains, 0 bits
wrong), `make check-targets-spb` and `make check-ir-levels` pass on its
final database (SLVT 1.15%, 310 of 27,066 cells; IR 0.294% + 1.029% =
1.323%).

flat-7 (drt-6 with top-vt-5): all four sessions fail, as in flat-5. func
SS: setup -0.5 ps, u_part2/u_op_queue/ready_reg to u_part1's op clock
gate; slew over 320 ps on 615 top pins (worst wire2062/A, 420.2 ps) and
129 in the copies (worst u_part1/input142/A, 596.3 ps); hold +12.0 ps.
func FF: hold +1.4 ps, slew on 29 pins in u_part1 and 26 in u_part2.
shift SS: setup +396.1 ps, hold +11.1 ps, slew as func SS; shift FF: hold
+1.4 ps, slew as func FF. The ls1 inputs
into u_part1 no longer miss.

part-place-2 and part-route-4: the partition's port buffers at their pins (trial)
-------------------------------------------------------------------------------

Cause of flat-6's 11 slew misses at the top's output buffers (up to 353 ps
at part_out_buf44/A): on the partition alone (drt-6, its extraction, its
SDC's 4 fF load) ls_out_data[8] reads 381.9 ps at the port and
ls_out_data[43] 355.1 ps; the port buffer that buffer_ports added stays
beside the logic, and drives the whole wire to the pin (u_part1/output251,
BUFx2, 33.9 fF, 58.6 ps of wire in flat-6). A port carries no slew limit,
so the partition's sign-off does not judge it, and the view gives the
driver's transition (above).

Tried in a clone of this state with its own build folder, not in the
flow:

- `set_max_transition 320 [all_outputs]` in the partition's budgets:
  repair_design left the port nets as they were; at global route the
  port slews and slack equalled drt-6's (port slew on placement
  estimates at most 295.9 ps, setup +21.96 ps, hold +16.61 ps, in the
  flow's view).
- After global placement, each of the 366 port buffers moved to the
  core's edge beside its pin, before legalization (part-place-2): at
  global route the data ports' slew on placement estimates fell to at
  most 43 ps (scan_out, which has no port buffer, 147 ps), setup +33.31 ps
  and hold +22.45 ps in the flow's view, no overflow, 38,770 cells
  (38,704).

Routed and signed off as it stands (part-route-4): 0 router markers in 5
passes (route stage 5,090 s at 8 threads), SIGNOFF FAIL with 24 passed:
setup -4.1 ps at SS on 2 endpoints inside (gen_collector[1].u_collector
to u_lane_low/operand_c[13]_reg, drt-6 +4.2 ps), and slew at SS on 4 pins,
up to 334.7 ps at output302/A, the port buffer's input, where the long
wire now ends; hold +0.4 ps at FF, power 22.98 mW (estimate). On the
partition alone its data ports read at most 44.5 ps (scan_out 107.4 ps).
The long nets now lie inside the partition, where sign-off and the flow's
repair judge them; the repair after the move needs to reach them at the
routed extraction. The partition's routed ECO (flow/common/eco.tcl,
FINISH_FROM=eco) was tried on part-route-4 for that: its repair, on
extract_parasitics with both corners loaded (the reading that the top's
ECO sessions replaced by one SPEF read per corner, flow/spb/eco_common.tcl),
found 570 hold misses; 1,536 nets were routed again, the first detailed
route pass ended at 1,402,774 markers and the router stopped on a
connectivity break on shf_in_data[5], as the top's first ECO tries did
(top-eco-1). The partition of record stays drt-6.
