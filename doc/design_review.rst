Design review
=============

The plan was reviewed twice before and during the design work, each time by
reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it and reported faults they could
show. The table keeps each finding, its severity, the fix now in the
specification (doc/interface.rst and doc/plan.rst) and the test or run that
covers it. Bench runs are named by their plusarg (``test=...``) in
``designs/spb.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Four SHFLs whose sources all sit in bank 0 are granted beat by beat
       in round-robin order, so beats of different shuffles land in one
       staging buffer and the last write of the first falls 22 cycles after
       its first read.
     - serious
     - SHFL, LD and ST leave the partition through one register each; only
       the oldest such collector requests, in issue order, and reads its four
       beats in order.
     - ``test=drift`` (back-to-back SHFLs from r0, r4, r8, r12)
   * - O2
     - One partition held by load-store credits while the other three run
       ahead lets shuffle k+2 land in a buffer still waiting for shuffle k.
     - serious
     - Three staging buffers used in turn, with a staging credit per
       partition returned when a buffer has been driven out.
     - ``test=drift`` (one L1 holds its credits, three shuffles in flight).
       With the three-entry partition op queue and lockstep fan-out a
       partition can fall at most three shuffles behind, so the run passes
       even with more staging credits; the bound is not exercised beyond
       three.
   * - O3
     - SHFL r1 from r0 in even warps alternating with SHFL r0 from r1 in odd
       warps puts shuffle k's writes on the bank that shuffle k+3 reads; the
       best schedule takes 17 cycles.
     - serious
     - The 14-cycle limit holds on the stream defined in the interface
       specification ("Timing of the shuffle path"), the throughput figure
       on the streams of the plan ("Throughput"). Here shuffle k's ``rd`` lies in the
       bank of ``ra`` of shuffles k+1 and k+3, so the stream falls outside
       both and its latency is reported but not held to 14 cycles.
     - ``test=drift`` (results checked, worst latency printed)
   * - O4
     - An op waiting behind a held fan-out register reads its constant after
       a later fill to the same row has been written.
     - serious
     - The constant is read in the cycle after acceptance, before any stall
       point, and carried in a three-entry skid buffer; a waiting fill's row
       is forwarded only to ops accepted after the fill.
     - ``test=const``
   * - O5
     - Collectors that dispatch only when all 12 beats are present live ten
       cycles, so two collectors give 222 instructions per 1000 cycles.
     - serious
     - Beat-wise dispatch: beat b leaves as soon as beat b of every source is
       present.
     - ``make collectors2`` (workload at ``COLLECTORS`` = 2), recorded in
       runs/
   * - L1
     - A late partition writes shuffle s3's beats into the buffer whose
       output beats for s1 are still being driven.
     - serious
     - As O2.
     - ``test=drift``
   * - L2
     - A core reset stops ``axi_clk``, so the AXI4-Lite block's synchronous
       reset never acts and its outputs keep random values; ``op_ready`` is
       still high in the first cycle of a reset.
     - serious
     - The divider is cleared only while both resets are asserted; every
       ready, valid, credit and link-up output is gated by the registered
       internal reset; every clock gate's enable includes its domain's reset.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``
   * - L3
     - Credits held by the neighbor at a reset of one side cannot be
       recovered: N overflows its buffer, zero deadlocks.
     - serious
     - Registered link-up levels in both directions; zero credits while the
       other side is down, full credits once both are up; lost loads are
       reported in FAULT.
     - ``test=linkloss``, ``test=reset_core``
   * - L4
     - The phase output under the ``axi_*`` budget is timed against the wrong
       clock.
     - serious
     - The output is ``clkdiv_phase``, a ``core_clk`` register output with a
       budget of its own.
     - ``test=axi`` (phase against AXI timing); the top's SDC
   * - L5
     - A one-cycle fault between two ``axi_clk`` edges never sets a status
       bit kept in the AXI domain.
     - serious
     - FAULT and the counters live in the core domain; a set wins over a
       clear in the same cycle.
     - ``test=axi``
   * - B1
     - Under full load an FMA collector shares the shuffle's source bank,
       round-robin gives the shuffle every other grant, and the last write
       lands at R+16.
     - serious
     - The 14-cycle limit applies without bank conflicts and is measured on
       the workload's conflict-free shuffle phase; the round-robin arbiter
       stays.
     - ``test=workload`` (``shuffle_latency_cycles``)
   * - B2
     - Counting 1,000 FFMAs from the first op includes the pipeline fill and
       gives 248.8 per 1000 cycles.
     - moderate
     - The figure is taken over a steady window of each phase; beat-wise
       dispatch keeps a collector about seven cycles.
     - ``test=workload``, ``make collectors2``
   * - B3
     - Budgets from the farthest partition alone credit about 30 ps of hold
       that u_part3's short wires lack.
     - moderate
     - Maximum partition budgets from the slowest placement, minimum budgets
       from the fastest.
     - the partition SDC; flat timing of the placed design at u_part3's
       load-store and op inputs
   * - B4
     - The locked cell counts are twice the planned sizes.
     - minor
     - No change: the locked count is a ceiling. The plan's 26,000 and 15,000
       cells and 54% utilization set the floorplan, and synthesis counts are
       reported against them.
     - synthesis counts in runs/
   * - O6
     - Found in simulation after the plan was fixed: with per-beat
       round-robin, two collectors whose sources share a bank alternate
       grants, both dispatch late, and two collectors reach 222 instructions
       per 1000 cycles with a saturated front end.
     - serious
     - A collector granted the first beat of a source keeps first place on
       that bank until the fourth beat; writes take one beat per grant.
     - ``test=workload`` at ``COLLECTORS`` = 2

Second review
-------------

The second review read the plan and the requirements and ran nothing. Each
case was entered as a directed test and run on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An ST waiting for load-store credits behind an older LD reports no
       release, so a later FFMA in another collector overwrites its data
       register before it is read.
     - serious
     - Each ST releases ``{warp, rb}`` after its last source beat is read,
       and the front end may not write a source of an incomplete op.
     - ``test=ldst`` (an ST queued behind three stores that use up the
       neighbors' credits, then an FFMA to its data register as soon as the
       rules allow; the stored data must be the old value)
   * - S2
     - After a core reset alone, the L1 returns a load issued before the
       reset into a register that new code has since written.
     - serious
     - A side that sees the other side's link level low drops every request
       and return that it holds for it and never sends them later; the
       partition drops return beats that match no outstanding load and
       reports them as ``ls_stray``.
     - ``test=linkloss``, ``test=reset_core``
   * - S3
     - A load partly sent when the L1 resets never gets its fourth beat, so
       its register is never released and the warp hangs.
     - serious
     - On link loss the unsent beats of a started LD or ST are cancelled;
       each lost load releases its register once the queued returns are
       written, and ``ls_lost`` is set.
     - ``test=linkloss``
   * - S4
     - With both resets low, ``axi_clk`` is stopped; when ``axi_rst_n`` rises
       alone the AXI synchronizer gets no edge and the divider stays cleared.
     - serious
     - The divider is cleared from copies of both resets synchronized on
       ``core_clk``, and only once the AXI domain's internal reset has
       asserted.
     - ``test=reset_both`` (AXI released first, core held)
   * - S5
     - A reset asserted asynchronously at the synchronizer output changes
       load-store and AXI outputs inside a running neighbor's setup window.
     - serious
     - Both synchronizers assert and release at clock edges, and every gated
       port output changes only at an edge of its own clock.
     - ``test=reset_core`` (reset pins changed between edges); the
       ``crossings`` check of the sign-off (the raw resets reach only
       synchronizer chains)

Review of later changes
-----------------------

The changes made during implementation (the arbiter's hold, two
collectors, edge-timed reset synchronizers and the divider's stop, the
link rules, the combinational issue gate and the latency condition) were
reviewed in the same way, from the requirements, the plan and the
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or status
     - covered by
   * - R1
     - As the plan was written, the divider stops at the core edge after
       the AXI synchronizer asserts, before any ``axi_clk`` edge samples
       it, so CTRL keeps its old value through a long reset of both.
     - moderate
     - The divider stops only when both core copies and the AXI internal
       reset are asserted and every AXI4-Lite register that the reset
       clears holds its reset value. A stop on the AXI reset's own
       ``axi_clk`` registers could hold from power-up, before any edge, with
       CTRL at its power-up value.
     - ``test=reset_both`` (CTRL read after every release order; divider
       stopped in a long overlap), ``test=power_up`` (both resets from
       power-up) and ``make bench-power-up`` (1000 random starts)
   * - R2
     - "Sends only while it sees both levels high" needs a combinational
       path from ``ls{p}_peer_up`` through the partition to its outputs,
       which no budget covers.
     - moderate
     - "Sees" is defined as the level sampled at the previous edge, which
       is what the partition does.
     - ``test=linkloss``
   * - R3
     - A neighbor that lowers its own level without a reset may later
       return an old load into a new load of the same register.
     - moderate
     - The rule now binds both sides after either level has been low.
     - the bench's L1 model keeps the rule; open: no directed test of a
       neighbor that breaks it
   * - R4
     - The arbiter's hold has no stated end when a source is cancelled on
       link loss, and two collectors could each take a hold on one bank.
     - minor
     - No change: the holder keeps only first place in the round-robin,
       so a holder that no longer asks blocks nothing, and every other
       access at the bank is served while it waits and after its source
       is cancelled.
     - ``test=linkloss`` (runs/bench-2.rst, "Review case R4")
   * - R5
     - The partition port table described ``op_valid`` as a register
       output; it is the top's issue gate, combinational from the four
       ``op_ready`` registers, and crosses two partition boundaries in a
       cycle.
     - moderate
     - Port table corrected; the partition's ``op_valid`` and ``op_ready``
       budgets share the cycle (constraints/spb_part_budgets.tcl).
     - placed timing of the partition; flat timing not yet run
   * - R6
     - Text left from four collectors; with two, an LD waiting for credits
       halves the arithmetic issue rate.
     - minor
     - Plan corrected, and the lower rate recorded as the accepted cost of
       fewer collectors.
     - ``test=workload`` (250 at two collectors)
   * - R7
     - At one SHFL every four cycles, a shuffle whose ``rd`` shares a bank
       with ``ra`` of one of the next three shuffles waits at the bank.
     - minor
     - The measurement condition now excludes such streams; the workload's
       stream (``rd`` in bank 1, ``ra`` in bank 0) meets it.
     - ``test=workload``
   * - R8
     - The reset text did not say which internal reset governs the
       load-store outputs, that an op in flight at a core reset may leave
       its destination partly written, or what happens to a write at the
       AXI reset edge.
     - minor
     - All three outcomes are now stated.
     - ``test=reset_core``, ``test=reset_axi``
