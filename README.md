# Lilongwe-SPB

Lilongwe-SPB is an eight-lane FP32 SIMT shading slice with a warp shuffle
crossbar, built in ASAP7 at 900 MHz. A top level (`spb`) holds the op
fan-out, the constant store, the shuffle unit, the AXI4-Lite control block,
the clock divider and the reset synchronizers, and places one hardened
partition (`spb_part`) four times. Each partition has two IEEE 754 binary32
FMA lanes, a quarter of every register in four 256x64 banks, two operand
collectors and a load-store port to its L1 neighbor.

![top placement](runs/spb_layout.png)

**Status: not signed off.** RTL, testbench, constraints and the flow through
the partition's global route and the top's placement are in place. Detailed
routing did not converge, so there is no GDS and no whole sign-off run at
either level yet. RTL freeze has not been declared.

## Targets and results

Figures come from commit 5d07ded to the current head (the README's own
commit); the run of each is named, with its record in runs/. Slack that
involves an SRAM rests on the typical-only fakeram model and is an
estimate.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, conflict-free FMA and SHFL streams | at least 250 warp instr. per 1000 cycles | 250 | bench-1 (`test=workload`) | met |
| shuffle latency, first read to last write | at most 14 cycles | 13 | bench-1 (`test=workload`) | met |
| setup at SS, 0.63 V, 100 C, OCV, 900 MHz | no negative slack | partition -393 ps at global route; top -233 ps (real path) at placement | grt-1, top-place-1 | open |
| hold at SS and FF | no negative slack | partition -0.3 ps at FF at global route | grt-1 | open |
| uncertainty 30 ps setup, 10 ps hold | in every SDC | in constraints/ | early runs in CI | met in SDC |
| port budgets (op 610, ls 500/445, fill 390, AXI 1100 ps) | as given | in constraints/ | early runs in CI | met in SDC |
| SLVT share per level | at most 28% | partition 1.1% | grt-1 | partition only |
| partition utilization at RTL freeze | 54% | 54.0% placed (60% at global route) | place-1, grt-1 | not frozen |
| channels between partitions | at most 12 um | 6.0 to 11.8 um | top-place-1 | met at placement |
| outline | 4:3, long edge north | 342.1 x 256.5 um (1.334) | top-place-1 | met at placement |
| north and south pins | ls0-ls3, op, fill, axi; clock and scan south | held by scripts/check_floorplan_top.tcl | top-place-1 | met at placement |
| layers | M1-M6 partition, M1-M7 top, M8/M9 power | held by the floorplan checks | place-1, top-place-1 | met at placement |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | not run | none | open |
| partition cells | planned 26,000 | 35,279 at synthesis | place-1 | over the plan |
| top's own cells | planned 15,000 | about 21,000 at synthesis | top-place-1 | over the plan |
| SRAMs | 18 | 18 (4 per partition, 2 at the top) | synthesis | met |

## Closed and open

Closed: the specification, model and review table; the RTL at full size
with `COLLECTORS` = 2; the eleven-run testbench and mutants at both levels
in CI; constraints by mode; the flow through the partition's placement in
CI with the floorplan check and the early sign-off runs.

Open: detailed routing of the partition (stopped at about 7,000 router
markers), GDS and hand-off views, the top's clock tree and routing, flat
timing, IR drop, the partition's clock skew of 253 ps, the crossbar select
fan-out at the top, the reset-pin input delay in the top SDC, coverage,
five surviving mutants listed in runs/bench-1.rst, and the arbiter-hold
case R4 of doc/design_review.rst. `make signoff` does not exist yet.

## Documents

- doc/plan.rst: the plan, with floorplan, clocking, resets, scan, power and
  the derived sizes and margins.
- doc/interface.rst: the ports, op encoding, registers and ordering rules,
  specified fully enough to verify from.
- doc/design_review.rst: the review findings, their fixes and the tests
  that cover them.
- runs/: the table of runs and a record of each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and jq,
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,mutants`
at both levels, the partition's flow through global placement, `signoff
run --early` at both levels and the floorplan check. Other targets:

| target | what it does |
|---|---|
| `make place-spb_part` | synthesis, floorplan, scan and placement of the partition |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make check-targets-spb_part` | SLVT share of the final partition's cells (at most 28%, fill, decap and taps left out) and utilization of the placed partition (54% when rounded) |
| `make check-targets-spb` | SLVT share of the top's own cells, then the top's floorplan check (outline, channels, pin order, partition pin sides, layers), both on the final top database |
| `make check-ir-levels` | adds the `ir_drop_pct` figures of the partition's and the top's sign-off reports and holds the sum to 3% |
| `make collectors2` | the sustained workload at `COLLECTORS` = 2 on a scratch copy |
| `make bench-local` | every bench run, built locally with Verilator |

The three target checks take other inputs from `TARGETS_ODB`,
`TARGETS_PLACED_ODB`, `IR_PART_REPORT` and `IR_TOP_REPORT`.
