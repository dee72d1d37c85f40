release-5: the return-credit and divider mends and the derived budgets, from synthesis
======================================================================================

Slack is in ps. Every slack that involves an SRAM rests on its typical-only
model and is an estimate; so are power and IR drop.

What changed after release-4
----------------------------

- 8b885e1. The load-store unit charges a return beat only to a credit that
  the neighbor could have counted: the granted count less the pulse on the
  port and the one before it (test=linkloss, runs/bench-3.rst).
- 8c24ba9. The divider stops only while both core copies and the AXI
  synchronizer are asserted and every AXI4-Lite register that the reset
  clears holds its reset value (spb_axi's ``cleared``); ``axi_rst_n_late``
  is gone (test=power_up, make bench-power-up, runs/bench-3.rst).
- 807e627. The partition's port budgets are derived from the frozen
  floorplan and each pin's real source (the plan, "Budgets");
  core_rst_n's maximum goes from 330 to 700 ps, op_valid and op_ready from
  785 and 790 to 770, and every other row by 5 to 40 ps.
- 4ff053e. ``make check-budgets`` holds the top's side of every partition
  pin of each copy to that table at SS and FF, as a step of make signoff.
- eb67593. The early partition views, on which the top is placed and
  routed, pad each input's setup constraint by the partition's own slack
  under its budget (213 of 247 inputs at SS).
- 7cc15aa. A hold repair that stops on its own legalization is legalized
  over the stage's far displacement (below).
- 153380d. The partition routes on 12 threads (6 before).
- 4ce6ff0, 00712b3. The budget check tells the partition's supply pins
  from signals by the abstract (below).
- 291ec07. The top's metal-free ECO swaps the trunk of its register clock
  tree to SL (below).

The run
-------

``make signoff SIGNOFF_ARGS=--record`` ran in clean clones in /work, where
``signoff run`` compares the locked limits, in one build folder kept across
three parts. Each stage ran again only where its inputs' content had
changed.

1. 807e627, then 0b14719 and 7cc15aa: synthesis of both levels, the
   partition to its global route and early views, the top to its route.
   The run was stopped with the session during the partition's route (7
   markers after 11 passes, 4 h 46 min at 6 threads).
2. 153380d, 14:28 to 17:09: the partition's route again, on 12 threads,
   then both levels' finish and sign-off. Both levels signed off (SIGNOFF
   PASS), with their scan, target and IR checks, while flat timing failed
   two of four sessions and the budget check both corners.
3. 291ec07, 17:39 to 18:09 (29 minutes), from the top's metal-free ECO:
   every step passed except the budget check.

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
    check-budgets            FAILED BUDGET CHECK FAIL: 2 of 2 corners failed
    check-ir-levels          passed IR LEVELS CHECK PASS
    check-xprop              passed XPROP PASS
    11 passed, 1 failed or not run, 29 minutes

The top's hold stage
--------------------

On the padded views the top's global route read -94.3 ps at SS
(u_ingress/part_op_const[6]_reg to u_part1's op_const[6]). The op fan-out
registers sit behind the ingress clock gate, 68 ps after the registers'
mean clock arrival (584.8 ps against 516.9 ps), where the budget allows
30 ps of skew. The hold stage's last session, which repairs setup at SS
again, took it to -1.0 ps.

The stage stopped in its shift-mode session at FF: the hold repair placed
its buffers within 500 sites and 100 rows of their spots, and six beside
the AXI4-Lite pins found none (DPL-0036, 142 endpoints at -32.0 ps).
7cc15aa takes that stop and legalizes over the stage's far displacement
(160 x 130 um), and the stage was resumed from the shift-mode SS session's
database (``HOLD_START=hold_shift_slow``). Both passes of the FF session
stopped on DPL-0036 and were legalized (FLW-0692); the session ended at
+5.5 ps of shift-mode hold at FF.

The routes
----------

::

    spb_part   22,157 5,220 4,493 699 171 61 34 29 29 7 7 0          12 passes, 7,505 s at 12 threads
    spb        18,124 4,181 3,785 423 39 10 5 5 0                    9 passes, 7,994 s at 9 threads
    release-4  spb_part 12 passes (8,118 s at 6), spb 13 passes (5,740 s at 9)

The partition's marker counts were the same at 6 and at 12 threads up to
pass 11. The router's guide-tile passes (the 7th to 9th and the 11th) ran
on one thread, 4 to 14 minutes each. Both levels' final routes had 0 markers,
and DRC and LVS passed at sign-off.

The top's clock tree against the partitions
-------------------------------------------

In part 2 flat timing failed func SS (hold -3.4 ps at three inputs:
fill_addr[8] into u_const_banks/buffer_bank_reg, op_data[34] and op_data[30]
into u_ingress/const_read_index; the staging registers facing u_part0 and
u_part3 72.8 and 80.5 ps from the mean, against 55.6 ps) and shift SS
(hold -3.5 ps, four inputs). Its NOTE lines gave the cause:

::

    NOTE clock/insertion/top: 506.8 ps mean over 5003 registers
    NOTE clock/insertion/u_part0: 461.0 ps mean over 6432 registers

The top's clock tree stage delays its register tree against the partition
branch by the middle of the view's earliest and latest clock tree path,
307.3 ps at SS on the early view (293.4 ps on the final one). The
partitions' registers sit at their mean of 260.8 ps behind the pin
(scripts/partition_clock_mean.tcl), so the top's registers came 46.6 ps
late against the partitions'. The top's sign-off passed, since the views
carry the real arcs, but flat timing's mean counts both levels, which put
its port reference 39 ps earlier and the staging registers out of the bound.

291ec07 swaps the trunk of the top's register tree to SL in the metal-free
ECO: each register's clock path above its leaf buffer and that buffer's
parent, up to the delay chain, 140 of 141 cells. A what-if in flat
timing's own session chose that set. Swapping every level from the leaves
up moved the mean by 75 ps at SS, and the leaves and their parents (696
cells) gave only 10.7 ps of it. The delay chain also sets the AXI clock's
branch against the core's, and with it swapped, flat FF hold at
u_axi/axi_rdata[3]_reg fell to -4.4 ps.

==================================  =============  ==============
figure                              part 2         part 3 (291ec07)
==================================  =============  ==============
top's mean clock arrival, SS / FF   506.8 / 303.3  464.7 / 290.1
partitions' mean, SS / FF           460.2 / 293.1  455.3 / 291.7
top sign-off setup, SS              +8.3           +49.1
top sign-off hold, FF               +5.3           +5.3
flat setup, func SS                 +10.8          +10.8
flat hold, func SS / FF             -3.4 / +3.7    +20.9 / +5.3
flat hold, shift SS / FF            -3.5 / +2.6    +20.9 / +5.3
worst top port register off mean    80.5 (u_part3) 42.1 (u_part3)
budget rows failed, SS / FF         16 / 3         9 / 1
==================================  =============  ==============

The ECO's setup rounds then read -21.7 ps at
u_shuffle/g_lane[6].u_select/select[23]_reg and swapped 33 cells in three
rounds, and its hold round swapped one cell.

Sign-off
--------

==========================  ===================================  ====================================
figure                      spb_part                             spb
==========================  ===================================  ====================================
setup, func SS              +10.8 (u_writeback_shuffle/          +49.1 (ls1_in_data[48] into u_part1)
                            write_request[65]_reg to bank 3)
hold, func SS / FF          +24.7 / +5.9 (u_writeback_shuffle/   +20.9 / +5.3 (u_shuffle/u_staging/
                            u_data/entry[811]_reg)               buffer_data[570]_reg, scan path)
power (estimate)            23.0 mW                              105.3 mW
IR drop (estimate)          0.31%                                1.03%; both levels 1.35%
SLVT share                  1.32%                                3.06%
cell area                   6,022.6 um2                          4,262.2 um2
wire                        286,022 um                           364,564 um
==========================  ===================================  ====================================

The partition's sign-off ran once in each of parts 2 and 3 on the same
database, and both passed.

Port budgets
------------

In part 2 the budget check failed at once on every copy's VDD and VSS,
which the partition's views carry as plain inputs: "u_part0/VSS (input) has
no budget". 4ce6ff0 takes the supply pins from the abstract's USE POWER
and USE GROUND, and its first pattern, with a back reference, did not end
on the partition's 3,300-line abstract; 00712b3 reads it line by line. The
test (``make test-budget-check``) gives the small design's views supply
pins and fails on an abstract that marks VSS as a signal.

After the trunk swaps the check fails 9 rows at SS and 1 at FF, each
listed in signoff/pending:

=====================  ========  ======================  ======  ==========================
row                    copies    figure (ps)             budget  margin (ps)
=====================  ========  ======================  ======  ==========================
shf_out output max     all four  315.0 to 396.2          280     -35.0 to -116.2 (shf_out_valid)
op_data, op_const max  1, 2      363.1, 352.9            335     -28.1, -17.9 (op_data[10])
op_ready output max    1, 2      779.8, 784.8            770     -9.8, -14.8
scan_in max            3         722.6                   720     -2.6 (scan_in[1])
shf_out output min     3         -39.4                   -35     -4.4 (shf_out_data[42])
=====================  ========  ======================  ======  ==========================

shf_out_valid ends at the twelve staging slots' clock gates and at the full
flags' 16-input AND (rtl/spb_shuffle_staging.sv), and a gate's clock pin
comes ahead of the registers' by its gated branch. The shf_out row counts
a wire to a register and 30 ps of skew, and its data bits pass with 83 ps
or more. The op rows start at the fan-out registers behind the ingress
clock gate. Every other row passes in every copy.

Stage times
-----------

=====================  ==============  ==============
stage (s)              spb             spb_part
=====================  ==============  ==============
synthesis              61              93
floor plan             40              31
placement              168             117
clock tree             448             303
global route           329             545
hold, six sessions     4,411
detailed route         7,994 (9)       7,505 (12)
metal-free ECO         90 + 38         95
finish                 99              119
views, each corner                     99 to 102
sign-off run           620             547, 574
=====================  ==============  ==============

The hold sessions took two to nine times release-4's on this machine: func
FF 1,464 s and shift SS 1,532 s against 447 and 252.

Not checked
-----------

- The budget check fails; the design is not signed off.
- The trunk swaps were chosen in flat timing's session on part 2's
  outputs and judged by the sign-off and flat runs of part 3 alone. The
  clock tree stage still balances the top's registers to the view's
  midpoint, so a run from synthesis needs the same swaps.
