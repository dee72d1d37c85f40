Bench: return credits and power-up
==================================

Two new cases failed on the RTL at 9f41871 and pass after the mends of
8b885e1 (return credits) and 8c24ba9 (the divider stop). One is a return beat sent
without a credit, right after link-up and in the cycle of a credit pulse
(interface specification, "Load-store ports"). The other is both resets
held from power-up and released together ("Resets", "Clocking",
"Registers"). The bench now has twelve runs, the most that the sign-off
check allows, so the credit cases end ``test=linkloss`` and the power-up
case is a run of its own, ``test=power_up``. Both use the ports alone and
build on the netlists as on the RTL.

Return credits
--------------

The neighbour model counts a return credit at the edge that samples the
pulse with both link levels high, and spends it at the earliest on a beat
sampled at the next edge. It never charged a beat to a credit that it could
not yet have counted, so only the two beats that break the rule were added.
Both cases run in all four partitions at once:

- After 20 cycles with the neighbour's level low, the neighbour sends one
  beat in the cycle after link-up, before any credit, with a tag that
  matches no load. The beat must set ``ls_stray``, and each partition must
  grant exactly eight return credits in the next 40 cycles.
- Eight loads per partition write r20 of warps 0 to 7 (bank 0) while 32
  FFMAs read r4, r8 and r12 (bank 0 too), so the return queue drains slowly
  and the neighbours run out of credits. A neighbour with no credit then
  sends a copy of its next return beat, with the data inverted, in the
  cycle of a credit pulse. One cycle later it sends the beat itself on that
  credit. The copy must be dropped with ``ls_stray`` set and never written,
  and the beat must be taken. Stores of r20 check the data. A neighbour
  that never runs out of credits within 600 cycles fails the run.

At 9f41871 both cases failed in every partition. The first eight lines below
are the copies, written into beat 0 of r20 in warp 2 (request tag 950); the
others are the ninth credit after link-up::

    BENCH FAIL cycle 2387: partition 0 request 950 low thread bf1fffff, expected 40e00000
    BENCH FAIL cycle 2387: partition 0 request 950 high thread 3fbfffff, expected c0400000
    BENCH FAIL cycle 2518: partition 0 granted more than 8 return credits
    BENCH FAIL cycle 2548: partition 0 granted 9 return credits after link-up and a stray beat, expected 8

The load-store unit takes a beat sampled at edge E as sent on a credit
whenever its count of granted credits is above zero. That count already
holds the pulses loaded at E-1 and E, which the neighbour counts at E and
E+1 at the earliest. At link-up the stray beat takes one of them, and the
credit is granted a second time. In the cycle of a pulse the copy takes the
credit and is written, and the beat that follows on the credit is dropped
as a repeat. The mend (8b885e1) judges a beat against the count less the
pulse on the port and the one before it, and the run passes.

Power-up
--------

``test=power_up`` holds both reset pins low from the first core edge for
24 cycles and releases them together. Every other run releases them 0 to 6
cycles apart in random order. The bench starts from registers at zero, as
does the sign-off run on the RTL. In that state, at 9f41871, the AXI reset
synchronizer's second stage, ``axi_rst_n_late`` and the divider's phase
were low and CTRL was 0. The run checks:

- at least one ``axi_clk`` edge while the pins are held, since the AXI4-Lite
  block can be cleared only at one. ``clkdiv_phase`` is also sampled before
  the first edge, because a phase that powers up high makes that edge an
  ``axi_clk`` edge.
- ``op_ready`` high, with nothing offered, from the core's first cycle out
  of reset for 16 cycles.
- CYCLE_COUNT exactly. A read accepted at edge A is sampled at A+2 and
  must return the number of edges after the last one that clears the
  core's registers, up to and including A+1.
- CTRL at 0x7 and FAULT at 0.

It then does the same after a core reset alone, with CTRL at 0x7, where
the RTL passed. At 9f41871 the power-up failed::

    BENCH FAIL cycle 24: no axi_clk edge in 24 cycles of both resets from power-up
    BENCH FAIL cycle 26: op_ready low in the core's cycle 1 out of reset
    BENCH FAIL cycle 88: after power-up: CYCLE_COUNT 57 read at edge 86, expected 59

``divider_stop`` was the AND of four inverted levels, and two of them came
from ``axi_clk`` flops without reset. Both started at 0, so the divider
stopped at the first edge, ``axi_clk`` never ran while the pins were held,
and CTRL stayed at 0 until the first ``axi_clk`` edge after the release.
The mend (8c24ba9) stops the divider only once every AXI4-Lite register
that the reset clears holds its reset value, with both core copies and the
AXI synchronizer asserted.

``make bench-power-up`` repeats the run from random register states
(``POWER_UP_STARTS`` seeds, 1000 by default, four runs at a time, about
10 s). At 9f41871, 7 of 1000 starts failed, each on the missing
``axi_clk`` edge; after the mend none of 1000 fails. Seed 278 also shows AXI4-Lite outputs high while the block should
still be in reset, since its synchronizer was never cleared during the
hold::

    seed 278   FAIL  BENCH FAIL cycle 24: no axi_clk edge in 24 cycles of both resets from power-up
    power_up: 7 of 1000 random starts failed

.. list-table::
   :header-rows: 1

   * - run
     - 9f41871
     - after 8b885e1 and 8c24ba9
   * - ``test=linkloss``
     - FAIL, 16 errors
     - pass
   * - ``test=power_up``
     - FAIL, 3 errors
     - pass
   * - ``test=power_up``, 1000 random starts
     - 7 fail
     - 0 fail
   * - the other ten runs
     - pass
     - pass

Sign-off and what is not checked
--------------------------------

At 9f41871 ``signoff run ... --only design,bench`` passed design at both
levels (12 runs) and failed bench on the two runs. After the mends
``make bench-local`` passes all twelve runs; sign-off's own bench,
coverage and mutants on the mended RTL are in the next release record.

- The netlist runs start from three random states and from all ones, never
  from zeros, so there the power-up case would have failed only in a start
  like the seven above.
- ``fill_ready`` is not timed after the release. The interface says when
  it must be low, not when it must be high.
- CTRL is not readable while the AXI4-Lite block is in reset, so CTRL at
  0x7 from the core's first cycle is checked through ``op_enable`` and
  ``count_enable`` alone.
- The run asks for one ``axi_clk`` edge during the hold. The interface
  gives no number of edges before the divider stops, only that it stops
  once the AXI4-Lite block is in reset.
- The credit pulse case rests on bank 0 being busy enough for the
  neighbours to run out of credits. A change of arbitration could lose it,
  and the run then fails on the scenario check.
