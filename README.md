# Lilongwe-SPB

Lilongwe-SPB is an eight-lane FP32 SIMT shading slice with a warp shuffle
crossbar, built in ASAP7 at 900 MHz. A top level (`spb`) holds the op
fan-out, the constant store, the shuffle unit, the AXI4-Lite control block,
the clock divider and the reset synchronizers, and places one hardened
partition (`spb_part`) four times. Each partition has two IEEE 754 binary32
FMA lanes, a quarter of every register in four 256x64 banks, two operand
collectors and a load-store port to its L1 neighbor.

![partition layout, release-5](runs/spb_part_layout_release-5.png)

![top layout, release-5](runs/spb_layout_release-5.png)

**Status: not signed off.** release-5 (runs/release-5.rst), `make signoff`
from clean clones of this RTL and flow, gives SIGNOFF PASS at both levels,
and flat timing, the scan, target and IR checks all pass. The top's side
of the partition pins misses its budgets in 9 rows at SS and 1 at FF
(`make check-budgets`, signoff/pending), and the partition's route took 12
passes against the plan's about ten. The RTL carries two mends made after
release-4, return credits (8b885e1) and the divider stop at power-up
(8c24ba9), each with a bench case that failed before it
(runs/bench-3.rst). The partition's port budgets are derived from the
frozen floorplan (the plan, "Budgets"), and the top is placed and routed
on early views padded to them. RTL freeze is declared from commit a603faf
on: later RTL changes need a reason from a report, a review or a failing
test (438767e came from the top's global-route overflow, 8b885e1 and
8c24ba9 from test=linkloss and test=power_up). The die of each level is
given in the plan, "Sizes at RTL freeze", and is also a locked goal
(`die_area_um2`).

## Targets and results

The run of each figure is named, with its record in runs/. release-5 is
`make signoff` at both levels with its flat timing and budget check
(runs/release-5.rst); the state column says whether the named run met the
target. Slack and power that involve an SRAM rest on the
typical-only fakeram model and are estimates.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput at `COLLECTORS` = 2 on the plan's streams (FFMA with ra, rb, rc, rd in banks 0 to 3; SHFL with ra in bank 0, rd in bank 1; the plan, "Throughput") | at least 250 warp instr. per 1000 cycles | 250 | `test=workload` in CI's sign-off bench at 0b14719, the RTL after the mends (bench-3) | met |
| shuffle latency, first read to last write | at most 14 cycles | 13 | `test=workload` in CI's sign-off bench at 0b14719 (bench-3) | met |
| setup at SS, 0.63 V, 100 C, OCV, 900 MHz | no negative slack | partition +10.8 ps (u_writeback_shuffle/write_request[65]_reg to bank 3); top +49.1 ps (ls1_in_data[48] into u_part1) | release-5 | met |
| hold at SS and FF | no negative slack | partition +24.7 ps SS, +5.9 ps FF (u_writeback_shuffle/in_data[43]_reg to u_data/entry[811]_reg); top +20.9 ps SS, +5.3 ps FF in both modes (u_shuffle/u_staging/buffer_data[543]_reg to buffer_data[570]_reg) | release-5 | met |
| uncertainty 30 ps setup, 10 ps hold | in every SDC | sign-off sdc check passes | release-5 | met |
| port budgets: top ports (op 610, ls 500/445, fill 390, AXI 1100 ps) and partition pins (plan, "Budgets") | as given; every partition pin within its budget from both sides, in all four copies | top ports: sign-off sdc check passes; partition: signs off against the table; top side (`make check-budgets`): 9 rows fail at SS, worst shf_out_valid -116.2 ps (u_part1), op_data -28.1 ps, op_ready -14.8 ps, scan_in -2.6 ps; 1 at FF, shf_out_data[42] -4.4 ps (u_part3) | release-5 | missed (signoff/pending) |
| SLVT share per level | at most 28% | partition 1.32%, top 3.06% (`make check-targets-*`) | release-5 | met |
| partition utilization at RTL freeze | 54% | 54.09% placed scan netlist | release-5 | met |
| channels between partitions | at most 12 um | 11.60 to 11.78 um north, middle and south, 6.00 um east and west | release-5 (`make check-targets-spb`) | met |
| outline | 4:3, long edge north | 342.14 x 256.50 um | release-5 | met |
| north and south pins | ls0-ls3, op, fill, axi; clock and scan south | scripts/check_floorplan_top.tcl passes; north pins from 80.22 to 261.42 um | release-5 | met |
| layers | M1-M6 partition, M1-M7 top, M8/M9 power | sign-off routing layers pass at both levels | release-5 | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.31%; top 1.03%; both levels 1.35% (`make check-ir-levels`) | release-5 | met |
| clock pin slew at TT | at most 60 ps (sign-off) | partition 36.0 ps; top 48.5 ps | release-5 | met |
| signal slew at SS | at most 320 ps (Liberty) | partition passes (worst 255.5 ps); top passes (worst 306.4 ps, u_shuffle/u_crossbar/_657_/A), partition inputs included | release-5 | met |
| DRC, LVS, routing | no error beyond a stock block's | partition: 0 router markers, DRC and LVS pass; top: 0 router markers, DRC and LVS pass | release-5 | met |
| scan shift through every chain | all chains | partition: 4 chains, 0 bits wrong; top: 20 chains, 0 bits wrong | release-5 (`make check-scan-*`) | met |
| flat timing across both levels | no negative slack, no slew over the Liberty limit | all four sessions pass; setup +10.8 ps (func SS), hold +20.9 ps SS and +5.3 ps FF in both modes, port registers at most 42.1 ps from the mean, no pin over its slew limit (`make check-flat-timing`) | release-5 | met |
| coverage | 90% lines and branches | 100% and 100% at both levels (partition 482 lines, 156 branches) | CI at 0b14719 | met |
| mutants | sign-off's bars (85% all, 70% control) | partition 27 of 30 and 18 of 20; top 30 of 30 and 20 of 20 | CI at 0b14719 | met |
| route convergence | about ten detailed-route passes a level | top 9, partition 12 | release-5 | missed (signoff/pending) |
| partition cells | planned 26,000 | 35,295 at synthesis | release-5 | over the plan |
| SRAMs | 18 | 18 (4 per partition, 2 at the top) | synthesis | met |

## Open items

signoff/pending lists what is open, each row with its figure and cause:

- Port budgets (port_budgets, the project's own): on release-5 the top
  misses the shf_out row at shf_out_valid in all four copies by 35.0 to
  116.2 ps. That pin ends at the twelve staging slots' clock gates and the
  full flags' 16-input AND, which the row, a wire to a register, does not
  count. The op_data and op_const inputs of u_part1 and u_part2 arrive up
  to 28.1 ps late from the fan-out registers behind the ingress clock
  gate, op_ready's issue gate needs up to 14.8 ps more than its row, and
  u_part3's scan_in[1] arrives 2.6 ps late. At FF, u_part3's
  shf_out_data[42] is 4.4 ps short.
- Route convergence (route_passes, the project's own): the partition took
  12 detailed-route passes and the top 9, against about ten.

Known weaknesses outside signoff/pending:

- The top's clock tree stage delays its register tree by the middle of the
  partition view's earliest and latest clock tree path, which lies 33 ps
  past the partitions' mean register arrival on release-5's final view and
  46.6 ps past it on the early one. The top's metal-free ECO makes up for
  it by swapping the register tree's trunk to SL (flow/spb/vt_eco.tcl),
  a set chosen on release-5's flat timing.
- The bench does not catch the shuffle release guard's mutant when it is
  made in every partition copy, since the interface allows the release
  order that it gives (runs/bench-2.rst). The partition's mutant runs leave
  3 of 30 and 2 of 20 alive, above the bars.
- After a power-up that stops the divider before its first edge, the
  AXI4-Lite block leaves reset one `axi_clk` edge early (the interface
  specification, "Resets"); the block's registers hold their reset values
  then.
- The signoff command's mutant runner twice stopped the top's combined run
  with "Text file busy" when it started a bench script, and passed when the
  step ran again. CI runs the mutants in a sign-off run of their own at
  each level.

runs/runs.rst lists every run, with a record beside it of each run that
decided something. The earlier routed ECO scripts, flow/common/eco.tcl for
the partition (part-route-5) and flow/spb/eco.tcl, eco_shift.tcl and
eco_fix.tcl for the top (top-eco-10), are no longer part of the flow: no
make rule or CI step reads them, and they run at af721f8 (`make
eco-spb_part`, `build/spb/eco_shift.odb`, `eco-spb` and `eco-fix-spb`
there).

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
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, Tcl
(tclsh) and jq,
with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, the four-state reset check, the views'
constraint rewrite test, the budget check's test, `signoff run --only
lock,design,bench,coverage` and `--only mutants` at both levels, the
partition's flow through global placement, `signoff run --early` at both
levels and the floorplan check. Other targets:

| target | what it does |
|---|---|
| `make place-spb_part` | synthesis, floorplan, scan and placement of the partition |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make check-targets-spb_part` | SLVT share of the final partition's cells (at most 28%, fill, decap and taps left out) and utilization of the placed partition (54% when rounded) |
| `make check-targets-spb` | SLVT share of the top's own cells, then the top's floorplan check (outline, channels, pin order, partition pin sides, layers), both on the final top database |
| `make check-flat-timing` | flat timing of both levels from the sign-off outputs, four sessions (see below) |
| `make check-budgets` | the top's side of every partition pin against the partition's budget table, at SS and FF in func mode, from the sign-off outputs (see below) |
| `make test-budget-check` | the budget check on a small design: it must pass on the table as it stands and fail on a too-small maximum, a pin without a budget, a supply pin that the abstract does not mark, an unknown constraint, an unparsed clock file and a missing file (in CI) |
| `make signoff` | every level built to GDS, both sign-off runs and every project check (see below) |
| `make check-ir-levels` | adds the `ir_drop_pct` figures of the partition's and the top's sign-off reports and holds the sum to 3% |
| `make collectors2` | the sustained workload at `COLLECTORS` = 2 on a scratch copy |
| `make bench-local` | every bench run, built locally with Verilator |
| `make bench-power-up` | the power-up run from `POWER_UP_STARTS` random register states (1000 by default), four at a time |
| `make early-views-spb_part` | the partition's early views in build/spb_part/early: the abstract of its floor plan and a Liberty view per corner from its global route, each input's setup constraint padded by the partition's slack under its budget, on which the top is placed and routed |
| `make hold-spb` | the top's hold stage on the global route, one corner loaded a session as sign-off times them: functional mode at SS (with slew and setup) and at FF, then shift mode at SS and at FF, each in two passes, and a last session at SS that repairs slew and setup again (flow/spb/hold.tcl); `HOLD_START` and `HOLD_SESSIONS` resume it from a session's database |
| `make vt-eco-spb` | the top's metal-free ECO on the database that `VT_FROM_spb` names (`routed` by default): the register clock tree's trunk to SL, then threshold swaps for setup, slew and hold (flow/spb/vt_eco.tcl), then for the capture clocks of shift-mode hold misses, to 3 ps (flow/spb/vt_eco_shift.tcl) |
| `make vt-eco-spb_part` | the partition's metal-free ECO on its routed database, the stage it finishes from: threshold swaps for setup (a cell with under 16 ps of hold slack keeps its flavour) and slew, stopping if hold ends below its margin and where it began (flow/common/vt_eco.tcl) |
| `make test-flavour-guard` | the metal-free ECO's guard on the routed top (`FLAVOUR_DB`), with an unchanged database, a flavour swap, and a moved, a resized and a new cell, of which it must stop the last three |
| `make test-detour-guard` | the route stage's detour check (FLW-0609) on a routed database without detours (`DETOUR_GOOD`, top-drt-4's by default) and on one with them (`DETOUR_BAD`, at least `DETOUR_BAD_COUNT` = 63 nets); the default bad database, build/spb/top-eco-6-eco.odb, is a copy of top-eco-6's eco.odb kept in the build folder |
| `make test-view-margins` | the views' constraint rewrite (flow/common/view_margins.tcl) on small models: it must raise exactly the named constraints and stop on a multi-line table, a missing pin, two timing groups of one check and a file without a library group (in CI) |
| `make congestion-map` | draws the global route guides of `CONGESTION_ODB` (build/spb/routed.odb by default) as a map of each 5 um bin's busiest layer, with the router markers of a detailed route report in `CONGESTION_MARKERS` (scripts/congestion_map.tcl, scripts/congestion_map.py); runs/spb_congestion_*.png were drawn by it |
| `make probe-spb` | route probe: routes only the top's nets on the partition pins beside a core M6 strap, on the clock-tree database, and fails on any router marker (a few minutes; not a sign-off check) |

The three target checks take other inputs from `TARGETS_ODB`,
`TARGETS_PLACED_ODB`, `IR_PART_REPORT` and `IR_TOP_REPORT`.

## Flat timing

Sign-off times the top against the partition's Liberty view, so the paths
across the partition pins are judged only against the budgets. The flat run
times them as built. `make check-flat-timing` runs scripts/flat_timing.tcl in
OpenSTA once for each mode (func, shift) and corner (SS, FF). Each session
reads the kit's Liberty for its corner and the typical-only SRAM view, both
levels' final netlists as sign-off writes them
(build/signoff/spb_part/layout/final.v and build/signoff/spb/layout/final.v)
and links `spb` with every copy of `spb_part` as its netlist. The top's SPEF
is then read, and the partition's SPEF once for each copy (`read_spef -path
u_part0` and so on). Only the top's SDC is read, with the clock tree taken as
built, so budgets count from the mean clock arrival as in sign-off. No
partition SDC is read, and the derates (5% early and late on cells and nets,
10% on the SRAMs) come from constraints/spb_environment.tcl.

A session passes when every check below passes. A missing or unreadable
file, a crash or a missing verdict line fails it.

| check | rule |
|---|---|
| link | four copies of `spb_part`, each linked to its netlist |
| spef | the top's file and the partition's file for each copy read without error |
| annotation | no driver with loads unannotated or partly annotated, at the top and in each copy |
| check_setup | no warning, unconstrained endpoints counted |
| setup | worst slack at least 0 at SS (at FF it is reported only) |
| hold | worst slack at least 0 at SS and FF |
| slew | no pin over its Liberty slew limit, at the top and in each copy, at SS and FF; the partition's Liberty view has no limit on its input pins, so this is the one check of the slew that a top net brings into a copy |
| port register clocks (func) | every register on a path through a partition pin, inside the copy or at the top, within 5% of the core_clk period or 30 ps (whichever is larger) of the mean arrival over all core_clk registers of both levels |

Each session writes build/checks/flat/MODE_CORNER/ with sta.log (the PASS,
FAIL and NOTE lines), check_setup.rpt, annotation.rpt, slew.rpt, setup.rpt, hold.rpt,
boundary_setup.rpt and boundary_hold.rpt (worst paths through partition
pins) and, in func mode, port_registers.rpt with the arrival of every port
register. The NOTE lines give each level's insertion delay (mean clock
latency).

On sign-off outputs it ran twice: flat-1 (the partition's drt-6 and the
top's top-drt-1) failed on slack in every session, and flat-2 (drt-6 with
top-drt-4) in two of four (runs/top-route-4.rst); flat-3 (drt-6 with
top-vt-2) failed func SS, and flat-4 (drt-6 with top-vt-3) failed func SS
alone, on setup. flat-5, on the same outputs with the slew check added,
fails all four sessions on slew and func SS on setup, as signoff/pending
states (runs/top-eco-1.rst). flat-6, on drt-6 with the routed ECO top-eco-5,
fails all four sessions on the annotation of that run's 53 unrouted nets,
and finds no slew miss inside the copies (runs/top-eco-2.rst). flat-7, on
drt-6 with top-vt-5, fails as flat-5 did: slew in all four sessions and
func SS setup by 0.5 ps on the op path, with hold +12.0 ps at SS and +1.4
ps at FF (runs/top-eco-3.rst). flat-8 (part-route-5 with top-vt-6), flat-9
(drt-6 with top-eco-8, then the top of record) and flat-10 (part-route-5 with
top-eco-7, a probe) are in runs/part-route-5.rst: flat-9 fails func SS and
shift SS on slew at 8 top pins and func SS on one port register clock, and
flat-10 finds no copy pin over the slew limit. flat-11 (part-route-5 with
top-eco-9) passes all four sessions (runs/top-eco-9.rst), and so does
flat-12 (part-route-5 with top-eco-10, runs/top-eco-10.rst). On release-5
it failed func SS and shift SS on input hold (-3.4 and -3.5 ps) and on the
staging registers' offset from the mean (80.5 ps) before the top's
clock-trunk swaps, and passed all four sessions after them
(runs/release-5.rst). It was first run on stand-ins: the partition's clock-tree database
and the top's placed database, each written out as a netlist with
placement-estimated SPEF. Those runs linked the four
copies, read the SPEF per copy and passed the annotation and check_setup
checks in all four sessions. Their slack and clock figures describe nothing,
since the top had no clock tree yet. Without the partition's SPEF, the same
run failed the spef and annotation checks of every copy.

Notes:

- The kit's clock gates have a falling arc whose condition makes OpenSTA
  disable the default arc when SE is held at 1. In shift mode every register
  behind a gate would then be untimed. The script reads run-time copies of
  the sequential Liberty without that condition, as sign-off does.
- In OpenSTA the SDC's mean arrival also counts the 18 SRAM clock pins,
  which sign-off leaves out. The port register check leaves them out.
- `FLAT_PART_DIR` and `FLAT_TOP_DIR` point the script at other sign-off
  outputs. One session runs with `FLAT_MODE`, `FLAT_CORNER` and `FLAT_OUT`
  set and `sta -no_init -exit scripts/flat_timing.tcl`.
  `FLAT_EXTRA_UNCERTAINTY` (ps) raises the setup uncertainty and serves only
  to show the check failing.

## Port budgets at the top

The partition signs off against its budget table, and the top's sign-off
times the partition by its Liberty views, so neither holds the top to
that table. `make check-budgets` does. At each corner (SS for maxima, FF
for minima, func mode) it runs two OpenSTA sessions on the sign-off
outputs:

- scripts/partition_clock_mean.tcl reads the partition's netlist and
  SPEF with its SDC, without driving cells as the views are written, and
  writes the mean clock arrival of its core_clk registers behind the
  clock pin (SRAMs left out).
- scripts/check_budgets.tcl reads the top's netlist and SPEF with the
  partition's final views and the top's SDC, and reads the budget rows
  from the partition's SDC, in which it only records the clock, the case
  analysis, the uncertainties and every input and output delay. Any other
  command in that SDC fails the check. The partition's supply pins, which
  its views carry as plain inputs, are taken from the abstract's USE POWER
  and USE GROUND and left out.

Each copy's reference is the clock arrival at its clock pin plus the
partition's mean. The figures are:

| pin | SS, against -max | FF, against -min |
|---|---|---|
| input | latest arrival less the reference | earliest arrival less the reference |
| output | reference + period - setup uncertainty - the top's required time | reference + hold uncertainty - the top's hold required time |

The script prints one line for each row of the table and each copy, with
the worst figure, its budget, the margin and the pin, and how many of the
row's pins the top ties off. It fails on a negative margin, a missing or
unparsed file, a pin that no row matches (the clock pin and case-analysis
pins aside), a row that matches no pin, and a pin without a timed path
that is not tied. build/checks/budgets/ keeps both sessions' logs and
budgets_slow.rpt and budgets_fast.rpt, with every pin's figure.
`BUDGET_TOP_NETLIST`, `BUDGET_TOP_SPEF`, `BUDGET_PART_NETLIST`,
`BUDGET_PART_SPEF`, `BUDGET_PART_VIEW`, `BUDGET_PART_LEF`, `BUDGET_PART_SDC` and
`BUDGET_TOP_SDC` name other files.

Shift mode is not checked. There the top gives every port the tester's
40% of the cycle, and the partition's functional budgets, which its shift
SDC keeps, bind only the partition.

## Full sign-off run

`make signoff` rebuilds both levels from synthesis and judges them. It runs
outside CI and takes hours. One make builds both levels with up to four
jobs at once (`make -k -j 4`): the top is placed and routed on the
partition's early views (`make early-views-spb_part`), so its stages run
while the partition routes, and its metal-free ECO, finish and sign-off
read the partition's final views. The final abstract must be the same file
as the early one, or the partition's views step fails. Each level's steps
follow one another, so that the threads in use stay within the machine's 15
cores: the partition's route takes 12 (`ROUTE_THREADS_spb_part`), whose
multi-threaded passes end before the top's route starts, the top's stages
4 (`THREADS`) and its route 9 (`ROUTE_THREADS_spb`), the partition's
sign-off run 6 (`SIGNOFF_JOBS_spb_part`) and the top's 12
(`SIGNOFF_JOBS_spb`). A route repeats exactly only at the same thread
count.

| step | what it does |
|---|---|
| `build-spb_part` | partition flow through detailed routing, the metal-free ECO, finish (GDS) and hand-off views |
| `signoff-run-spb_part` | `signoff run signoff/spb_part.toml --out build/signoff/spb_part` |
| `check-scan-spb_part`, `check-targets-spb_part` | scan shift and targets on the partition's final database |
| `build-spb` | top flow: placement, clock tree, global route with the partition pin and long input port buffers, the hold stage, one detailed route, the metal-free ECO (threshold swaps for setup, slew and shift-mode hold) and finish (GDS) |
| `signoff-run-spb` | `signoff run signoff/spb.toml --out build/signoff/spb`, after the partition's run, whose figures it reads |
| `check-scan-spb`, `check-targets-spb` | scan shift and targets on the top's final database |
| `check-flat-timing`, `check-budgets`, `check-ir-levels` | flat timing of both levels, the top's side of the partition budgets and the IR drop of both, from the sign-off outputs |
| `check-xprop` | four-state reset check |

A step that fails leaves the others running, and a step whose inputs were
not built does not run. The summary lists every step as passed, FAILED or
not run, with its verdict line, then each stage's run time, and the target
fails unless every step passed. A `signoff run` that ends in SIGNOFF OPEN
exits 0 and counts as passed, so the verdict line matters: the design is
signed off only when both runs print SIGNOFF PASS and every step passes.
The scan checks are pointed at build/BLOCK/final/BLOCK.odb, never at the
placed database, and read build/BLOCK/scan_chains.txt; the top's check
takes the lengths of chains 0 to 15 from build/spb_part/scan_chains.txt,
through the partition pins that its scan ports reach. Step logs are kept in
build/make_signoff/, and `SIGNOFF_ARGS` passes options such as `--record` to
both sign-off runs.

release-5 ran in three parts in one build folder, the last 29 minutes from
the top's metal-free ECO (runs/release-5.rst, with the stage times and
threads); release-4 took 4 h 13 min of wall clock (runs/release-4.rst).
