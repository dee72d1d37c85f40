Lilongwe-SPB interface specification
====================================

Lilongwe-SPB executes 32-thread warps on eight FP32 lanes. Thread t runs in
lane t mod 8 during beat t / 8, and lanes 2p and 2p+1 belong to partition p.
Everything a user of the block can see is defined here: the ports of ``spb``
and of the hardened partition ``spb_part``, the op encoding, the results of
every op, the AXI4-Lite registers and the behaviour around resets. The
testbench is written against this document alone.

All ports of ``spb`` except the AXI4-Lite group are synchronous to the rising
edge of ``core_clk``. The AXI4-Lite group is synchronous to ``axi_clk``, a
clock of half the frequency made inside the block (see `Clocking`_). A
transfer happens at an edge where its valid and ready are both high. In this
document "at edge E" means the value sampled at rising edge E of
``core_clk``, and edges are numbered upwards from any origin.

Data layout
-----------

A beat is 64 bits and carries two threads: the thread in lane 2p in bits
31:0 and the thread in lane 2p+1 in bits 63:32. Beat b of partition p holds
threads 8b+2p and 8b+2p+1.

Register r of warp w is spread over the four partitions. In each partition
its beat b lies in bank ``r mod 4`` at row ``{w, r[4:2], b}``. Each bank is a
256x64 single-port SRAM, so a partition holds 8 warps of 32 registers.
Register contents are undefined after power-up and keep their values through
every reset, except that the destination of an op in flight at a core reset
may be partly written and is then undefined.

The constant store holds 1024 constants of 32 bits in two 256x64 SRAMs.
Constant c lies in bank ``c[9]``, row ``c[8:1]``, bits 31:0 when ``c[0]`` is
0 and bits 63:32 otherwise. Its contents are undefined after power-up and
keep their values through every reset.

Op encoding
-----------

An op is 64 bits on ``op_data``. Fields not used by an opcode are ignored.

=========  ===========  =========================================================
bits       field        meaning
=========  ===========  =========================================================
63:60      opcode       1 FFMA, 2 FMUL, 3 FADD, 4 SHFL, 5 LD, 6 ST; others reserved
59:57      warp         warp number
56:52      rd           destination register
51:47      ra           first source; address for LD and ST
46:42      rb           second source; data for ST
41:37      rc           third source
36:27      const_index  constant number
26:25      const_sel    bit 25: the constant replaces rb; bit 26: it replaces rc
24         neg_product  negate the product (FFMA, FMUL, FADD)
23         neg_addend   negate the addend (FFMA, FADD)
22:20      shfl_mode    shuffle mode (SHFL)
19:15      shfl_b       shuffle operand b (SHFL)
14:10      shfl_c       shuffle clamp c (SHFL)
9:0        reserved     ignored
=========  ===========  =========================================================

An op with a reserved opcode is accepted, discarded at the top, produces no
release and sets the ``op_reserved`` fault bit.

Arithmetic ops
~~~~~~~~~~~~~~

Each thread computes ``d = round(s_p * a * b + s_a * c)`` as an IEEE 754
binary32 fused multiply-add, with one rounding, round to nearest even, and
subnormal inputs and outputs. ``s_p`` is -1 when ``neg_product`` is set and
``s_a`` is -1 when ``neg_addend`` is set; the signs are applied before the
operation, so that a negated +0 is -0.

============  ==========================  ==========================
opcode        multiplicand b              addend c
============  ==========================  ==========================
FFMA          rb, or the constant         rc, or the constant
FMUL          rb, or the constant         -0.0 (rc, const_sel bit 26
                                          and neg_addend are ignored)
FADD          +1.0 (rb and const_sel      rc, or the constant
              bit 25 are ignored)
============  ==========================  ==========================

The constant, when selected, is the same for all 32 threads. Results follow
IEEE 754 for infinities, overflow (to the signed infinity), and the sign of
an exact zero: a sum of opposite-signed values that is exactly zero is +0,
and two zeros of the same sign keep it. A nonzero result that rounds to zero
keeps the sign of the exact result. Every NaN result, whether from a NaN
operand or from an invalid operation (infinity times zero, or a sum of
infinities of opposite sign after the negations), is the quiet NaN
``0x7FC00000``. Ignored operands have no effect, even when they hold a NaN.
No exception flags are kept.

Shuffle
~~~~~~~

SHFL writes ``rd`` of thread t with ``ra`` of a source thread j, both of the
op's warp. ``b`` is ``shfl_b`` and ``c`` is ``shfl_c``, both unsigned. Where
the mode's condition fails, j is t and the thread keeps its own value.

====  ============  ==================================  ============
mode  name          source j                            condition
====  ============  ==================================  ============
0     IDX           b                                   j <= c
1     UP            t - b (signed)                      j >= c
2     DOWN          t + b                               j <= c
3     XOR           t xor b                             j <= c
4     QUAD_COARSE   see below                           none
5     QUAD_FINE     see below                           none
6, 7  reserved      t                                   none
====  ============  ==================================  ============

The derivative modes move values inside each quad of threads 4q to 4q+3,
which form a 2x2 pixel block with x = t[0] and y = t[1]. ``b[0]`` picks the
axis (0 for x, 1 for y) and ``b[1]`` picks the side (0 for the low pixel, 1
for the high one); ``b[4:2]`` and ``c`` are ignored. The source j is 4q plus
the quad position in the table.

===========  ====  ====  ==============================================
mode         axis  side  source position for quad positions 0, 1, 2, 3
===========  ====  ====  ==============================================
QUAD_COARSE  x     low   0, 0, 0, 0
QUAD_COARSE  x     high  1, 1, 1, 1
QUAD_COARSE  y     low   0, 0, 0, 0
QUAD_COARSE  y     high  2, 2, 2, 2
QUAD_FINE    x     low   0, 0, 2, 2
QUAD_FINE    x     high  1, 1, 3, 3
QUAD_FINE    y     low   0, 1, 0, 1
QUAD_FINE    y     high  2, 3, 2, 3
===========  ====  ====  ==============================================

A derivative is two such moves and an FADD of the high side with the low
side negated: for a fine x derivative of r0, SHFL r1 from r0 in QUAD_FINE
(b = 2), SHFL r2 from r0 in QUAD_FINE (b = 0), then FADD r3 = r1 + (-r2).

Loads and stores
~~~~~~~~~~~~~~~~

LD and ST send their operands to the load-store neighbor of each partition
(see `Load-store ports`_). LD sends the four beats of ``ra`` (addresses) and
writes ``rd`` with the four returned beats. ST sends the four beats of ``ra``
(addresses) and then the four beats of ``rb`` (data). What the neighbor does
with the addresses is its own business; the block only moves beats.

Ordering rules for the front end
--------------------------------

Each partition sends exactly one release for each accepted op with a valid
opcode:

- FFMA, FMUL, FADD, SHFL and LD: tag ``{warp, rd}``, after the last beat of
  ``rd`` has been written in that partition. A lost load (see `Loss of the
  link`_) is released without its data.
- ST: tag ``{warp, rb}``, after the last beat of ``rb`` has been read in that
  partition, or when the store is lost.

Releases of one partition may come in any order, except that releases with
the same tag leave a partition in op order. The front end joins the
four streams: an op is complete when all four partitions have released it.
The block does not check hazards between ops. The front end must keep to
these rules, and the results are undefined if it does not:

- An op may read a register only when no earlier op of the same warp that
  writes it is incomplete.
- An op may write a register only when no earlier op of the same warp that
  reads or writes it is incomplete. The sources of an ST are ``ra`` and
  ``rb``.

A constant read is no register access: the constant store has its own rule
under `Constant fill port`_.

Top ports (spb)
---------------

Clock, reset, scan and phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ============================================
port              dir    width  function
================  =====  =====  ============================================
core_clk          in     1      core clock, 900 MHz
core_rst_n        in     1      core reset, active low, asynchronous pin
axi_rst_n         in     1      AXI4-Lite reset, active low, asynchronous pin
scan_en           in     1      scan shift enable; 0 in functional mode
scan_in           in     20     scan chain inputs
scan_out          out    20     scan chain outputs
clkdiv_phase      out    1      high in the core cycle that ends with a
                                rising edge of axi_clk
================  =====  =====  ============================================

Chains 4p to 4p+3 run through ``u_part{p}`` and chains 16 to 19 through the
top's own logic. In functional mode ``scan_out`` follows the last flop of
each chain and carries no meaning.

Op group
~~~~~~~~

================  =====  =====  ============================================
port              dir    width  function
================  =====  =====  ============================================
op_valid          in     1      an op is offered
op_data           in     64     the op (`Op encoding`_)
op_ready          out    1      register output; the op is accepted at an
                                edge where op_valid and op_ready are high
op_rel{p}_valid   out    1      a release from partition p (p = 0 to 3)
op_rel{p}_tag     out    8      ``{warp[2:0], register[4:0]}``
================  =====  =====  ============================================

``op_ready`` is low while the core is in reset and while ``CTRL.op_enable``
is 0. ``op_ready`` and ``fill_ready`` follow a CTRL write performed at
``axi_clk`` edge W from edge W+2 on, so an op or a fill can still be accepted
at W+1. Otherwise ``op_ready`` falls only when the ingress buffers could
fill; ops are then neither lost nor reordered. The release ports have no
ready: the front end must take one release per partition in every cycle. An
op that is accepted while ``op_ready`` is high is always executed, whatever
happens to ``op_ready`` later. ``op_valid`` and ``fill_valid`` may fall, and
the offer change, before a transfer; the block takes what is offered at the
edge of the transfer.

Constant fill port
~~~~~~~~~~~~~~~~~~

================  =====  =====  ============================================
port              dir    width  function
================  =====  =====  ============================================
fill_valid        in     1      a fill is offered
fill_ready        out    1      register output
fill_addr         in     9      row: bank ``fill_addr[8]``, row
                                ``fill_addr[7:0]`` (constants
                                ``2*fill_addr`` and ``2*fill_addr+1``)
fill_data         in     64     the row; bits 31:0 hold the even constant
================  =====  =====  ============================================

An op accepted at edge A reads its constant in the cycle after A, before any
point where it can wait, and carries the value with it. It sees every fill
accepted at an edge before A, and none accepted at A or later. The order of
fills to the same row is kept. A constant whose row has never been filled is
undefined. ``fill_ready`` is low while the core is in
reset and while ``CTRL.fill_enable`` is 0 (a CTRL write acts as under
`Op group`_); a new fill can be accepted every second cycle at most. A fill
waits in the fill buffer only while constant reads take its bank; a fill
still waiting when a core reset clears the buffer is dropped, and its row
keeps its old contents.

Load-store ports
~~~~~~~~~~~~~~~~

Each partition p has its own port to its load-store neighbor, the L1. The
ports pass the top without a register.

===================  =====  =====  ========================================
port                 dir    width  function
===================  =====  =====  ========================================
ls{p}_out_valid      out    1      a request beat
ls{p}_out_tag        out    12     ``{kind[1:0], warp[2:0], reg[4:0],
                                   beat[1:0]}``
ls{p}_out_data       out    64     addresses or store data
ls{p}_out_credit     in     1      one request credit returned
ls{p}_in_valid       in     1      a load return beat
ls{p}_in_tag         in     10     ``{warp[2:0], reg[4:0], beat[1:0]}``
ls{p}_in_data        in     64     loaded data
ls{p}_in_credit      out    1      one return credit granted
ls{p}_up             out    1      registered link-up level of the partition
ls{p}_peer_up        in     1      link-up level of the neighbor
===================  =====  =====  ========================================

Request kinds: 0 load address (``reg`` is the LD's ``rd``), 1 store address
and 2 store data (``reg`` is the ST's ``rb`` for both). An LD sends beats 0
to 3 of ``ra`` as kind 0. An ST sends beats 0 to 3 of ``ra`` as kind 1 and
then beats 0 to 3 of ``rb`` as kind 2. Requests of one partition leave in op
order, one beat per cycle at most, and never interleave two ops.

Credits. A valid beat in either direction uses one credit, and each
``*_credit`` pulse returns one. The partition grants one return credit for
each free entry of its eight-entry load return queue. The neighbor grants one
request credit for each free entry of its request buffer, which holds at
most 15 beats. A side never holds credits while it does not see both link
levels high.

Link-up. ``ls{p}_up`` is low while the partition is in reset and rises at the
first edge after its reset ends. The link is up while both levels are high. When
the partition sees the link come up, it grants one return credit per cycle
until every free entry is granted: the first at edge U+2, where U is the
edge at which it first samples both levels high, or later if its load return
queue is full then. A side "sees" a level as it sampled it at
the previous edge. Either side counts a credit pulse only at an edge where it
samples both levels high, and sends a beat or a credit only in a cycle after
an edge at which it sampled both high. A side that sees the other side's
level low takes its credits for zero, drops every request or return that it
holds for the other side, and never sends them later. Once either level has
been low, neither side sends anything for a request or a credit from before:
the neighbor returns nothing for a request that it received before, whether
it was its own level or the partition's that fell.

A return beat is taken when ``ls{p}_in_valid`` and ``ls{p}_peer_up`` are high
at the same edge and its tag matches a beat not yet returned of an
outstanding load of that partition. A beat that matches nothing, or that
comes without a credit, is dropped and sets ``ls_stray[p]``. A beat sampled
while ``ls{p}_peer_up`` is low is ignored and sets no fault. A load is
outstanding from its first request beat until its fourth return beat has
been taken. The neighbor returns beat b of a load only after it has received
request beat b. Each partition keeps up to eight loads outstanding; a further
LD waits.

Loss of the link
~~~~~~~~~~~~~~~~

When partition p sees ``ls{p}_peer_up`` fall:

- the unsent beats of a started LD or ST (one whose first request beat has
  left) are cancelled;
- every outstanding LD, whether its request was complete or not, is lost;
- after the return beats already in the return queue are written, each lost
  load releases its ``rd``, whose contents are then undefined;
- a lost ST releases its ``rb`` at once, unless it was released already
  because ``rb`` had been read;
- ``ls_lost[p]`` is set once for the event when any load or store was lost.

A store is lost only when some of its beats had not left; one whose last
beat left in the cycle in which the neighbor's level fell is not. What the
neighbor does with requests it had taken is its own business.

An LD or ST that has sent no beat waits until the link is up again and then
runs normally, reading its sources again from beat 0.

AXI4-Lite port
~~~~~~~~~~~~~~

================  =====  =====  ============================================
port              dir    width  function
================  =====  =====  ============================================
axi_awvalid       in     1      write address valid
axi_awready       out    1
axi_awaddr        in     12     byte address; bits 1:0 are ignored
axi_wvalid        in     1      write data valid
axi_wready        out    1
axi_wdata         in     32
axi_wstrb         in     4      byte strobes
axi_bvalid        out    1      write response valid
axi_bready        in     1
axi_bresp         out    2      0 OKAY, 2 SLVERR
axi_arvalid       in     1      read address valid
axi_arready       out    1
axi_araddr        in     12     byte address; bits 1:0 are ignored
axi_rvalid        out    1
axi_rready        in     1
axi_rdata         out    32
axi_rresp         out    2      0 OKAY, 2 SLVERR
================  =====  =====  ============================================

The port is timed on ``axi_clk``: inputs are sampled and outputs change only
at core edges that end a cycle in which ``clkdiv_phase`` is high. All
ready and valid outputs are register outputs and are low while the AXI4-Lite
block is in reset. The write address and the write data are each held in a
one-entry register and may come in either order or together; the write is
performed at the first ``axi_clk`` edge at which both are held, and
``axi_bvalid`` rises at that edge. No new address or data is accepted until
the response has been taken. A read address is accepted when no read is
pending; the data is sampled and ``axi_rvalid`` rises at the next
``axi_clk`` edge. Reads and writes are independent; a read that is accepted
at the edge after a write's response sees the written value.

Registers
~~~~~~~~~

=======  ===============  ====  =======  ======================================
offset   name             kind  reset    function
=======  ===============  ====  =======  ======================================
0x000    ID               RO    -        0x53504231
0x004    CTRL             RW    0x7      bit 0 op_enable, bit 1 fill_enable,
                                         bit 2 count_enable; bits 31:3 read 0
0x008    FAULT            W1C   0        fault status, see below
0x010    CYCLE_COUNT      WC    0        core cycles with count_enable set
0x014    OP_COUNT         WC    0        ops accepted at the op port
0x018    FMA_COUNT        WC    0        FFMA, FMUL and FADD issued
0x01C    SHFL_COUNT       WC    0        SHFL issued
0x020    LDST_COUNT       WC    0        LD and ST issued
0x024    FILL_COUNT       WC    0        fills accepted
0x030    BANK_WAIT0..3    WC    0        at 0x030 + 4p: cycles in which a
                                         collector read or a write waited at
                                         a bank of partition p while the
                                         bank served another; a collector
                                         reads its own sources in one bank
                                         one after another, which does not
                                         count
=======  ===============  ====  =======  ======================================

Kinds: RO read-only (writes are ignored and answered OKAY), RW read-write,
W1C write one to clear, WC cleared by any write. Reads never change a
register. Writes honour ``axi_wstrb`` byte by byte for CTRL and FAULT. A
write with any strobe to a counter clears it. Counters are 32 bits, count only
while ``CTRL.count_enable`` is 1 and wrap. "Issued" means sent from the top
to the partitions. A read or write of any other offset in 0x000 to 0xFFF
returns SLVERR, reads 0 and changes nothing.

FAULT bits (a 1 written to a bit clears it):

====  ===========  ==========================================================
bit   name         set when
====  ===========  ==========================================================
0     op_reserved  an op with a reserved opcode was accepted
4:1   ls_lost      bit 1+p: partition p lost loads or stores on a link loss
8:5   ls_stray     bit 5+p: partition p dropped a return beat
====  ===========  ==========================================================

CTRL lives in the ``axi_clk`` domain and is cleared by an AXI reset. FAULT
and the counters live in the core domain, so that an event of one core cycle
is never missed, and are cleared only by a core reset. A write to FAULT or a
counter takes effect in the first core cycle after the ``axi_clk`` edge that
performs it. If a fault is set in the same core cycle as a write clears it,
the bit stays set. If a counter counts in the same core cycle as a write
clears it, the counter reads 1 afterwards.

Clocking
--------

``axi_clk`` is ``core_clk`` gated on every second cycle, so its rising edges
are every second rising edge of ``core_clk`` and its high phase is half a
core period. ``clkdiv_phase`` is a register output that is high in exactly
the core cycles that end with a rising edge of ``axi_clk``. The divider is
stopped and cleared only while both resets are asserted (see `Resets`_), so
``axi_clk`` keeps running, and keeps its phase, through a reset of either
domain alone. While the divider is stopped, ``axi_clk`` does not toggle and
``clkdiv_phase`` is low. In shift mode ``scan_en`` opens the gate and ``axi_clk``
follows ``core_clk``.

Resets
------

Both reset pins are synchronized inside the block on the clock of their
domain, so assertion and release take effect at clock edges only. If
``core_rst_n`` is first sampled low at edge E, the top's internal core reset
is asserted from edge E+1 and the partitions' from edge E+2, with one edge
more when the pin changes close to an edge. Release is delayed by the same
number of edges. A domain is in reset while its internal reset is asserted;
its registers clear at the first edge that samples it. ``axi_rst_n`` acts in the same way on the AXI4-Lite
block, counted in ``axi_clk`` edges. After a power-up with both pins low, the
AXI4-Lite block is cleared before the divider stops, whatever the power-up
state, but its release can come one ``axi_clk`` edge early when the divider
stopped before its first edge.

Minimum lengths. ``core_rst_n`` must stay low for at least 8 core cycles and
``axi_rst_n`` for at least 4 ``axi_clk`` cycles (8 core cycles). These cover
the two synchronizer stages, the partition's reset register, one edge to
clear every register, and two cycles for the load-store neighbor to see
``ls{p}_up`` low. When both are low together they must overlap for at least
8 core cycles.

============================  ================================================
reset                         effect
============================  ================================================
core alone                    clears the partitions, the op ingress, the fill
                              buffer, the shuffle unit, FAULT and the
                              counters; drops ops in flight without releases;
                              ``axi_clk`` keeps running and AXI4-Lite
                              transfers go on
AXI alone                     clears the AXI4-Lite block and CTRL (back to
                              0x7); drops pending transfers without response;
                              the core keeps running
both                          all of the above, and the divider is stopped
                              once the AXI4-Lite block is in reset
============================  ================================================

While a domain is in reset, its ready, valid, credit and link-up outputs are
low: ``op_ready``, ``op_rel{p}_valid``, ``fill_ready``, ``ls{p}_out_valid``,
``ls{p}_in_credit`` and ``ls{p}_up`` for the core, and every AXI4-Lite ready
and valid for the AXI domain. They fall in the first cycle of the domain's
internal reset and no port accepts or answers a transfer while the logic
behind it is in reset. For the core, ``op_ready``, ``op_rel{p}_valid`` and
``fill_ready`` follow the top's internal reset (from edge E+1) and the
``ls{p}_*`` outputs follow the partitions' (from edge E+2). An AXI4-Lite
write performed at the ``axi_clk`` edge at which the AXI reset asserts takes
effect, but gets no response. After a core reset, the partitions hold no request
credits and no staging credits are in use.

Timing of the shuffle path
--------------------------

Shuffle latency is counted from the edge R at which a bank takes the read of
the source's first beat to the edge at which the bank takes the write of the
destination's last beat. With no other access waiting at either bank it is
13 cycles:

========================================  =====
station                                   edge
========================================  =====
bank read, beat 0                         R
bank read-data register                   R+1
partition shuffle-out register            R+2
top staging register, beats 0 to 3        R+3 to R+6
crossbar output register, beats 0 to 3    R+7 to R+10
partition shuffle-in register, beat 3     R+11
writeback register, beat 3                R+12
bank write, beat 3                        R+13
========================================  =====

The fixed stages outside it, with nothing waiting, are these. An op
accepted at edge A is in the ingress register at A, reads its constant at
A+1, enters the skid buffer at A+2, the fan-out register at A+3, the
partition's op register at A+4 and a collector at A+5, and its first bank
read is at R = A+6. The partition's release register is loaded at the edge
after the last bank write, and the top's release register one edge later. A
test that samples ``op_valid`` and ``op_ready`` high at edge A, and first
samples ``op_rel{p}_valid`` high with the op's tag at edge S, measures a
shuffle latency of S - A - 9: six ingress stages, two release stages and the
sampling edge. The latency of a shuffle is the largest of its four
partitions'. The ingress count holds only when the op does not wait in a
queue, so the figure is measured on a stream offered at the rate the banks
sustain, one SHFL every four cycles, in which the bank of each shuffle's
``rd`` differs from the bank of ``ra`` of the next three shuffles.

Partition ports (spb_part)
--------------------------

The partition is a hardened block placed four times. Its ports are
synchronous to ``core_clk``.

================  =====  =====  ============================================
port              dir    width  function
================  =====  =====  ============================================
core_clk          in     1
core_rst_n        in     1      synchronous reset from the top's synchronizer
scan_en           in     1
scan_in           in     4
scan_out          out    4
op_valid          in     1      the top's issue gate: the fan-out
                                register's valid and all four op_ready
op_data           in     64
op_const          in     32     the op's constant
op_ready          out    1      register output
rel_valid         out    1      release register
rel_tag           out    8
shf_out_valid     out    1      shuffle-out register: one source beat
shf_out_data      out    64
shf_credit        in     1      one staging credit returned
shf_in_valid      in     1      from the crossbar output register
shf_in_data       in     64
ls_out_valid      out    1      the load-store port, as at the top
ls_out_tag        out    12
ls_out_data       out    64
ls_out_credit     in     1
ls_in_valid       in     1
ls_in_tag         in     10
ls_in_data        in     64
ls_in_credit      out    1
ls_up             out    1
ls_peer_up        in     1
fault_lost        out    1      one-cycle pulse: loads or stores lost
fault_stray       out    1      one-cycle pulse: a return beat dropped
evt_bank_wait     out    1      register: a bank request waited in the
                                previous cycle
================  =====  =====  ============================================

The top sends an op only when all four ``op_ready`` are high, and it sends
it to all four in the same cycle. The partition sends the four beats of a
SHFL source in order on ``shf_out``, and only while it holds a staging
credit: it starts with three after reset, spends one per shuffle and gets
one back on ``shf_credit`` each time the top has driven a staging buffer
out. The top returns the destination's beats in order on ``shf_in``, one per
cycle, with no way to stall them; the partition reserves four writeback
entries for a shuffle before reading its source.
