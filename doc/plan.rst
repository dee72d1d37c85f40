Lilongwe-SPB implementation plan
================================

Lilongwe-SPB is one shading slice of a desktop GPU's SM: eight FP32 lanes
that run 32-thread warps in four beats, and a crossbar that moves values
between the threads of a warp. Four slices sit in each SM, and 48 SMs make
192 instances on the chip. The slice is built in ASAP7 at 900 MHz as a top
level ``spb`` with four placements of one hardened partition ``spb_part``.
Each partition holds two lanes, a quarter of every register and the operand
collectors that feed its lanes. The top holds the op fan-out, the constant
store, the shuffle unit, the AXI4-Lite control block, the clock divider and
the reset synchronizers.

The ports, op encoding, registers and ordering rules are specified in
doc/interface.rst. This document covers the structure, clocking, resets,
scan, floorplan, power and budgets, with the sizes and margins derived.

Sizes
-----

==============================  ==========  ============================
item                            planned     basis
==============================  ==========  ============================
cells per partition             26,000      estimate of the hand-off sheet
SRAMs per partition             4           register file banks
cells of the top's own logic    15,000      estimate of the hand-off sheet
SRAMs of the top                2           constant store
cells in all                    119,000     4 x 26,000 + 15,000
SRAMs in all                    18          fakeram_256x64, 16.72 x 42 um
==============================  ==========  ============================

The register file needs 8 warps x 32 registers x 4 beats = 1,024 rows of 64
bits per partition, which is exactly four 256x64 banks. The constant store
holds 1,024 constants of 32 bits, which is two banks.

The number of operand collectors per partition, ``COLLECTORS`` in
``spb_part_pkg``, moves the size most. Each collector holds three sources of
four 64-bit beats, 768 flip-flops, plus its control. It was planned at 4
and may lie between 2 and 6. The first synthesis (flow/common/synth.tcl, SS
corner) gave these partition sizes:

==========  ======  =====
COLLECTORS  cells   flops
==========  ======  =====
2           38,706  6,421
4           45,503  8,225
6           52,432  10,037
==========  ======  =====

Each collector costs about 3,400 cells and the two FMA lanes about 15,500.
Two collectors come nearest to the planned 26,000 cells, so ``COLLECTORS``
is 2; the partition is still about 50% over the plan's estimate, and the
floorplan is sized from the synthesized count, not from the estimate.

Throughput
----------

An FMA reads 12 beats and writes 4 in each partition, and four banks give 16
accesses in four cycles, so one warp instruction every four cycles needs a
stream that loads every bank equally. The plan reads "sources avoid bank
conflicts" as the two streams of the workload (``test=workload``), each over
warps 0 to 7 in turn:

- FFMA after FFMA, with ``ra``, ``rb``, ``rc`` and ``rd`` in banks 0, 1, 2
  and 3, offered back to back;
- SHFL after SHFL, with ``ra`` in bank 0 and ``rd`` in bank 1, offered one
  every four cycles.

A collector receives its op at A+5 and reads beats 0 to 3 of its sources at
A+6 to A+9. Beat b is dispatched to the FMA lanes as soon as beat b of all
three sources is present, so a collector is free about seven cycles after it
was filled. Two collectors then keep one instruction every four cycles when
nothing waits, with about one cycle to spare; the workload measures 250
instructions per 1000 cycles on each of the two streams at ``COLLECTORS`` =
2, the built value, for which the figure holds (runs/bench-1.rst). With only
two collectors, an LD or ST that waits for load-store credits holds one of
them, and arithmetic ops then issue about once every seven or eight cycles;
this is the lower issue rate under conflicts that the hand-off sheet accepts
for fewer collectors.

Each bank arbiter is round-robin over the collectors and the writeback, with
one change found in simulation: a collector that has been granted the first
beat of a source keeps first place on that bank until the source's fourth
beat is granted. Per-beat round-robin interleaves two collectors' beats on a
shared bank, delays both collectors' dispatch and gave 222 instructions per
1000 cycles at two collectors with a saturated front end. Writes get one
beat per grant. The arbiter still never leaves a bank idle while a request
for it waits.

SHFL, LD and ST leave the partition through one register each, so only the
oldest such collector may read, and it reads its register's beats in order.
A shuffle needs 13 cycles from its first bank read to its last bank write
when nothing waits, against the limit of 14 (see doc/interface.rst, "Timing
of the shuffle path").

Clocking
--------

``core_clk`` enters on the south edge and clocks everything. ``axi_clk`` is
made by an ``spb_icg`` whose enable toggles every core cycle, so it rises on
every second core edge and is high for half a core period. The two clocks
come from one source with a fixed phase, and every path between them is
timed as a single-cycle synchronous path. Data from the AXI4-Lite block to
the core domain is taken only in the first core cycle after an ``axi_clk``
edge, so that a write acts once. No multicycle or false path is needed
inside or between the two clocks.

``clkdiv_phase`` copies the divider's enable register, so it is high in the
core cycle that ends with a rising edge of ``axi_clk``. In shift mode
``scan_en`` opens the gate and the whole design runs on ``core_clk`` at
100 MHz.

Every register group with an enable is behind an ``spb_icg`` (ICGx1, test
enable from ``scan_en``), and every gate's enable includes its domain's
reset, since a closed gate would block a synchronous reset.

Resets
------

Each reset pin goes through a two-stage ``spb_sync`` on its own clock, which
asserts and releases at clock edges only. A ``core_clk`` copy of each reset
drives the divider. The divider is cleared only while both core copies and
the AXI domain's own reset are asserted and every AXI4-Lite register that the
reset clears holds its reset value (the block's ``cleared`` output). So
``axi_clk`` stops only once the AXI4-Lite block is in its reset state,
whatever state the registers power up in, and starts again as soon as either
reset is released. A stop that waited for a count of ``axi_clk`` edges would
rest on registers that can power up as if the count had passed. In the rare
power-up where the stop holds before the first ``axi_clk`` edge, the AXI
synchronizer's first stage keeps its power-up value, and the AXI4-Lite block
can then leave reset one ``axi_clk`` edge early. All other registers reset synchronously, which
lets every register but the synchronizer stages be a scan flop. The
partitions take the top's synchronized core reset through one more register
of their own.

Port outputs that accept or answer a transfer (readies, valids, credits and
link-up levels) are gated by the registered internal reset of their domain.
They fall in the first cycle of the internal reset and change only at edges
of their own clock, so a running neighbor never sees a change inside its
setup window.

The minimum lengths follow from the stages a reset must pass:

===================================================  ==========  ==========
step                                                 core reset  AXI reset
===================================================  ==========  ==========
synchronizer, two stages                             2           2
one more edge when the pin changes near an edge      1           1
partition reset register                             1           ..
clearing edge                                        1           1
neighbor samples ``ls{p}_up`` low at two edges       2           ..
divider stops only after the clearing edge           ..          ..
margin                                               1           ..
minimum, in cycles of the domain's clock             8           4
===================================================  ==========  ==========

The AXI reset's four ``axi_clk`` cycles are eight core cycles, so both
resets together also need eight core cycles: the core copies assert after
two core edges, the AXI copy after at most three ``axi_clk`` edges, and the
AXI4-Lite block is cleared at the next ``axi_clk`` edge, after which the
divider stops.

Scan
----

Every flip-flop except the synchronizer stages is replaced by SDFHx1 after
floorplanning and stitched by location after global placement. Inside each
chain's band the flops behind one clock gate are visited together, so that
almost every shift path stays inside one branch of the clock tree and needs
no hold buffer. Each
partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``), and the
top's own logic four more, so the top has 20 chains. SDFHx1 has only an
inverted output, so each chain inverts at every stage; the scan shift test
accounts for it. No chain ends on a synchronizer's first stage. Shift mode
holds ``scan_en`` at 1 and runs ``core_clk`` at 10 ns.

Floorplan
---------

The outline is a 4:3 rectangle with the long edge north. A vertical spine of
top logic runs down the middle. The two west partitions are placed R0 and
the two east partitions MY, so one pin plan serves all four.

::

    north: ls0 | ls1 | ls2 | ls3 | op | fill | axi        (west to east)
    +--------------------------------------------------------+
    | u_part0  R0        |           | u_part3  MY           |
    |                    |   spine   |                       |
    +--------------------+  (top     +-----------------------+
    | channel <= 12 um   |   logic)  | channel <= 12 um      |
    +--------------------+           +-----------------------+
    | u_part1  R0        |           | u_part2  MY           |
    +--------------------------------------------------------+
    south: core_clk, resets, scan

- The spine holds, from north to south, the op ingress, the constant banks,
  the AXI4-Lite block, the shuffle staging buffers and crossbar at the die's
  centre, and the divider and reset synchronizers by the clock pin.
- Partition pins face the spine: in R0 the load-store port is at the north
  end of the east edge, and the op, constant, shuffle, release, clock, reset
  and scan pins are in its middle. The shuffle pins of all four partitions
  are then close to the crossbar.
- Inside the partition (R0) the four banks stand in one row along the north
  edge, from the west corner, with their pins facing east. Each bank has a
  12 um channel of its own in front of its pins, and the channel's nets leave
  southwards on M3 and M5 into the logic below the row, so no bank's nets
  cross another bank. The collectors and arbiters lie below the row, and the
  lanes and port registers along the spine edge. The channels hold no
  cells. They carry the bank pins' nets alone, so no clock or data net of
  the logic below has to cross a bank to reach a register in a channel.
- The banks first stood in a 2 x 2 group at the west edge. There, every net of
  the west banks crossed the east banks on M6 and came down just east of
  them, where 69% of the router's markers lay after three iterations
  (runs drt-3 and drt-4).
- The south partitions' load-store wiring runs north through the spine on
  M5 and M7, buffered in the spine. The constant banks fill the spine's west
  side from 120.5 to 208.6 um, so a run from a north pin to u_part1 has no
  row beside it for about 90 um. On top-drt-6's route the placer had left
  u_part1's load-store input buffers beside u_part1's pins, and each port
  drove its whole run of about 175 um (5.5 kOhm and 36 fF, 444.8 ps of
  slew at SS); the top's routed ECO moves the buffer of every input port
  over 180 ps on the routed extraction to the middle of its run, clear of
  the banks (flow/spb/port_buffers.tcl), here just above them.
- The spine's middle, east of the constant banks (x 174 to 181 um, y 119
  to 150 um), is the top's densest routing: partition 3's crossbar gather
  meets the root nets of the staging slots' gated clocks there, which keep
  the tree's double-spacing rule. Every marker that the routed ECO's 17
  passes left lay there (9, top-eco-9), and the last one to clear, in the
  ECO's closing session, was an M4 spacing between VDD and
  clknet_0_u_shuffle/u_staging/slot_clock[4] (top-eco-10, 0 after 22
  passes).
- The 907 north pins keep their order on a span of 181.4 um centred on the
  spine (0.2 um apiece, from 80.2 to 261.6 um), alternating M5 and M7. The
  partitions leave no row and no horizontal track below M7, so a pin's wire
  runs through the north channel to the spine, where the nearest rows are.
  Spread over the whole edge, the outermost pins lay 146 um from the spine,
  and the inputs' drivers reached their buffers with up to 320.7 ps of slew
  at SS (top-eco-8); on the span the farthest lies 68 um from it, and the
  top's global-route wirelength fell 9% (top-grt-p7, runs/top-drt-6.rst).

Sizes at RTL freeze
-------------------

The RTL is frozen from commit a603faf on. The partition's core is sized for
54% utilization (cells, taps and banks over the core) on the placed scan
netlist, which measures 53.8% (``make check-floorplan``). The die of each
level follows.

==========  =================  =================  ==========
level       core (um)          die (um)           die area
==========  =================  =================  ==========
spb_part    140.022 x 108.540  142.182 x 110.700  15,740 um2
spb         339.984 x 254.340  342.144 x 256.500  87,760 um2
==========  =================  =================  ==========

The top's die is two partition widths, the 45.36 um spine and two 6 um side
gaps, rounded up to 0.432 um, and its height is three quarters of that width
on the row grid. The three horizontal channels are then 11.70 um each.

Layers and power
----------------

The partition routes signals on M1 to M6 and has its power pins on M6, with
M5 and M6 straps over the banks tied to their M4 pins. The logic's rails on
M1 and M2 meet M5 straps every 5.4 um, and M6 straps run at the same pitch.
The top routes signals on M1 to M7, and M7 may cross the partitions. Power
is an M8 and M9 mesh over the die, with the block pins on M9, joined to the
partitions' M6 pins through M7 straps every 5.4 um. Sign-off feeds each
partition's whole current into one node of the top's grid, so the M7 pitch
sets most of the top's drop: an analyze_power_grid run on the top's floor
plan read 2.2% at a 10.8 um pitch and 1.6% at 5.4 um. The rows of the spine
end one row pair beyond the halo of each constant bank, since pdngen stops
the core straps at the halo and the first row past it would have one rail
without a strap.

The static IR drop is limited to 3% per rail in all. The drops of the two
levels add, so the plan gives 1.0% to the inside of the partition and 2.0% to the
top's mesh, each 256x64 macro taken at 1.2 mW.

Flow and margins
----------------

Each level is built from synthesis to GDS by make (mk/flow.mk). The
partition is placed, given its clock tree and global route, routed, and
finished from a metal-free ECO that swaps threshold flavours. The top is
placed and routed on the partition's early views: the abstract of the
partition's floor plan and Liberty views from its global route. Its stages
therefore run while the partition routes. The abstract obstructs every
occupied layer over the whole outline, so the final abstract is the same
file as the early one, and the views step fails if it is not. The top's
metal-free ECO and its sign-off read the final views.

The top is routed once. Every repair that the routed ECO used to make
comes before the route:

- The global route stage buffers each partition pin whose slew on its
  estimate is over 140 ps, and moves the buffer of each input port over
  110 ps to the middle of its run. On top-drt-6 every pin that routed over
  200 ps had read at least 153.1 ps on its global route, and every port
  over 180 ps at least 116.5 ps, since the estimate read the long spine
  runs up to 1.9 times low.
- The hold stage repairs hold with one corner loaded a session, as
  sign-off times it: functional mode at SS with slew and setup, then at
  FF, then shift mode at SS and at FF. Its SDC is read on the global
  route's estimate, so that the ports' reference register is sign-off's.
  Each session repairs in two passes, since the legalization and new
  routes after one pass took shift-mode hold at FF from 8.0 to 2.7 ps.
  In shift mode at FF the AXI4-Lite inputs are repaired 12 ps earlier
  than the shift SDC takes them (below). A session at SS then buffers
  again each partition pin over 140 ps on the hold buffers' routes, since
  each session routes every net again (u_part2's scan_in[1]: 177.4 ps on
  release-3's hold database, 322.9 ps routed), and the last session
  repairs slew and setup at SS with the hold buffers kept.
- The partition's Liberty views give each input pin the slew limit of the
  standard cells behind it (320 ps, the kit's only max_transition), which
  write_timing_model leaves out. Before, the top's repairs and sign-off
  left slew at partition inputs unjudged: on release-3 u_part2's
  scan_in[1] read 322.9 ps on the view, and flat timing failed both the
  slew at the partition's cell behind it and a setup path through it
  (-28.2 ps, +20.1 ps on the view, whose constraints take no slew).
- The route takes no net without guides and no net whose guides run
  200 um beyond its pins. After it, only threshold swaps remain; paths to
  output ports take faster flavours to 20 ps of setup (below).
- The metal-free ECO first swaps the trunk of the top's register clock
  tree to SL, above each register's leaf buffer and its parent and below
  the delay chain. The tree stage delays the register tree by the middle
  of the partition view's earliest and latest clock tree path, which lies
  past the partitions' mean register arrival (307.3 against 260.8 ps at
  SS on release-5), and the swaps took the top's mean from 46.6 ps after
  the partitions' to 9.4 ps after at SS. The
  shift-mode swaps of clock cells time FF alone, as sign-off does: with
  both corners loaded the stage read 3 ps or more at an AXI4-Lite input
  where sign-off read -0.09 ps (release-3).

The placement converges at 60% density with the density penalty raised
slowly (``max_phi_coef`` 1.02). At 68% the placer diverged and kept a
snapshot with 22% overflow, and the legalizer packed the spine's narrow
middle beside the constant banks, where the top's last route markers lay.

The repair margins are the largest loss seen from a stage's estimate to
sign-off on the endpoints near the limit, plus 3 ps (part-route-5, all
endpoints re-timed stage by stage):

=========  =====================  =====  ==================================
level      item                   value  basis
=========  =====================  =====  ==================================
spb_part   setup margin           13 ps  global route to sign-off, up to
                                         9.4 ps lost
spb_part   hold margin            11 ps  up to 7.8 ps lost on register pins,
                                         since the estimate loads clock and
                                         data wires more than the route
spb_part   slew margin            35%    routed slew up to 1.49 times the
                                         estimate, 208 ps to 311 ps
spb_part   ECO hold target        5 ps   routed timing matches sign-off to
                                         0.01 ps; cells of hold paths under
                                         it take a slower flavour
spb        slew margin            30%    as the partition's earlier 1.36
spb        hold margin            8 ps   register paths lost at most
                                         5.6 ps from global route to
                                         routed (release-3)
spb        AXI4-Lite input hold   20 ps  shift mode at FF: those inputs
                                         lost up to 18.3 ps from global
                                         route to routed (release-3);
                                         12 ps more than the hold margin;
                                         release-4 read +3.9 ps at
                                         sign-off (axi_wvalid)
spb        setup margin           5 ps   worst setup +15.4 ps at the hold
                                         stage's functional SS session,
                                         +20.1 ps at sign-off
                                         (release-3); +12.8 and +12.9 ps
                                         (release-4): the estimate read
                                         the worst path low or alike;
                                         the top's endpoints were not
                                         re-timed stage by stage
spb        output port setup      20 ps  the metal-free ECO's target for
                                         paths to output ports: flat
                                         timing's port reference came
                                         15.3 ps before the views'
                                         (release-4), plus the 5 ps
=========  =====================  =====  ==================================

In ``make signoff`` the partition routes on 12 threads beside the top's
stages on 4. Its multi-threaded passes end before the top's route starts on
9, and its later guide passes run on one thread, so the machine's 15 cores
are not oversubscribed. The partition's sign-off run then takes 6 while the
top routes, and the top's run 12.

Budgets
-------

The top's port budgets are the specification's: op inputs 0.61 ns,
load-store inputs 0.5 ns and outputs 0.445 ns, fill inputs 0.39 ns, and
AXI4-Lite inputs and outputs 1.1 ns against ``axi_clk``, with minimum delays
of 0. The link-up levels fall under the load-store budgets. The op-group
outputs, ``fill_ready`` and ``clkdiv_phase`` are register outputs through a
port buffer and get 0.445 ns against ``core_clk``, like the load-store
outputs.

The partition has one set of port budgets, valid in all four placements and
orientations, counted in ps from the mean clock arrival at the partition's
registers. We take each maximum from the farthest placement at SS and each
minimum from the nearest placement at FF, on the frozen floorplan (die
342.144 x 256.5 um, partitions of 142.182 x 110.7 um beside the 45.36 um
spine). A wire costs 0.84 ps/um when repeated, plus 30 ps for the buffer at
the partition pin, and the top's and the partition's registers are 30 ps
apart in clock arrival. The share is what a partition keeps of the 1081 ps
left after setup uncertainty (9970 ps in shift mode).

==================  ==============================  ========  =====  =====  =====
ports               source or end at the top        farthest  min    max    share
==================  ==============================  ========  =====  =====  =====
op_data, op_const   fan-out register, 4-way branch  187 um    -5     335    746
op_valid            issue gate on op_ready pins     2 x 168   -5     770    311
op_ready            issue gate, then op_valid       2 x 168   -35    770    311
core_rst_n          core reset synchronizer, tree   tree      -5     700    381
shf_in, shf_credit  crossbar output register        102 um    -5     265    816
shf_out             twelve staging slots            102 um    -35    280    801
rel                 release register                214 um    -35    310    771
fault, evt          status set and counter logic    214 um    -35    380    701
ls inputs           north pins, 500 ps              218 um    -30    745    336
ls outputs          north pins, 445 ps              218 um    -30    690    391
scan (func)         south pins, 445 ps              254 um    -30    720    361
scan (shift)        south pins, 4000 ps             254 um    -30    4275   5695
==================  ==============================  ========  =====  =====  =====

Two rows need more than a wire:

- ``op_valid`` is the top's issue gate, an AND of the four ``op_ready``
  pins, so one cycle runs from a partition's ``op_ready`` register through
  the spine into every partition. With the gate anywhere between the four
  pins, each wire is at most 168 um, and the top takes 453 ps with skew,
  gate and branch. The partition gets 311 ps on either side.
- ``core_rst_n`` is the second stage of ``u_reset/u_core_sync``, whose net
  fans out through a buffer tree to every core register of the top and the
  four partition pins. On release-4 the tree took ``op_rel1_valid`` 620 ps
  after the synchronizer's clock, through one more gate and the output
  wire. The budget adds 30 ps of skew and 50 ps for a partition pin one
  tree level deeper. Inside, the pin feeds the partition's reset register
  and the port registers of its handshakes and link through at most one
  gate each, at most 47 um away.

The farthest placements are u_part2 for the op and load-store pins,
u_part0 for the shuffle and scan pins, and u_part1 for the release and
status pins. The nearest come within 10 to 14 um of their top end, except
the scan pins (85 um), and every minimum is rounded down.

The partition signs off against this table, and ``make check-budgets``
holds the top's side of every pin of each copy to it at SS and FF. The
top is placed and routed on early views whose input setup constraints are
raised by the partition's own slack under the table, so that its repairs
aim at the budgets rather than at the partition's present paths. Output
arcs are not padded, since a clock arc also times hold.
