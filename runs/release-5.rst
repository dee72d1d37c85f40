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

The run
-------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 807e627, with a
build folder of its own, started at 08:36. It was stopped at 09:05, during
the partition's detailed route and the top's clock tree, and started again
at 0b14719, which added the bench cases (``designs/*.json``, a synthesis
input, so both levels were synthesized again, to the same netlists) and the
padded early views (eb67593). The partition's stages up to its global route
and the top's floor plan were kept by their inputs' hashes; the partition's
route and the top's stages from placement ran again.

- The top's global route had no overflow. On the padded views its setup
  read -94.3 ps at SS (u_ingress/part_op_const[6]_reg to u_part1's
  op_const[6], TNS -2427.5 ps). The op fan-out registers sit behind the ingress
  clock gate, 68 ps after the registers' mean clock arrival (584.8 ps
  against 516.9 ps), where the budget allows 30 ps of skew. The hold
  stage's last session, which repairs setup at SS again, took it to
  -1.0 ps on the same path, so the top then served op_const within a
  picosecond of its budget.
- The hold stage stopped in its shift-mode session at FF: the hold repair
  placed its buffers within 500 sites and 100 rows of their spots and six
  beside the AXI4-Lite pins found none (DPL-0036, hold4174, hold4172,
  hold4130, hold4185, hold4178, hold4152; 142 endpoints at -32.0 ps).
  7cc15aa takes that stop and legalizes over the stage's far displacement
  (160 x 130 um). The stage was resumed from the shift-mode SS session's
  database by ``make build/spb/routed.odb HOLD_START=hold_shift_slow
  HOLD_SESSIONS="shift_fast pins_slow slew_slow"``, in a make of its own
  beside the partition's lane; the earlier sessions do not reach the
  changed lines, so a run from the global route gives the same database.
  Both passes of the FF session stopped on DPL-0036 and were legalized
  (FLW-0692); the session ended at +5.5 ps of shift-mode hold at FF.

Stage times (s; this machine, release-4's in brackets):

=====================  ==============  ==============
stage                  spb             spb_part
=====================  ==============  ==============
synthesis              61              93
floor plan             40              31
placement              168             117
clock tree             448             303
global route           329             545
hold func SS           209 (102)
hold func FF           1464 (447)
hold shift SS          1532 (252)
hold shift FF          958 (105)
hold pins SS           116 (109)
hold slew SS           132 (93)
=====================  ==============  ==============

The hold sessions took two to nine times release-4's. The repairs found
111 endpoints at func FF (174 buffers), 40 and then 18 in shift mode at SS
and 142 in shift mode at FF; the time went into the repair itself.

The routes
----------

The top's route ran on 9 threads from the resumed hold stage, 7,994 s to
0 markers in 9 passes, within the plan's about ten (release-4: 13 passes,
5,740 s):

::

    spb        18,124 4,181 3,785 423 39 10 5 5 0            9 passes, 7,994 s at 9 threads
    release-4  17,204 4,288 3,712 486 101 28 10 6 3 3 1 1 0  13 passes, 5,740 s at 9 threads

Its stage report, on the padded early views with the route's estimate,
reads setup +93.5 ps at SS and hold -33.3 ps at SS and -38.7 ps at FF
(op_data[28] into u_ingress/const_read_index[1]_reg, TNS -2,861 ps). Those
hold figures come before the metal-free ECO, which reads the routed SPEF
before and after the SDC as sign-off does and so picks the ports'
reference register on routed arrivals; they are not sign-off figures.

The partition's route, on 6 threads, had not ended when the run was
stopped: 7 markers were left after 11 passes, and pass 12 was at 40%,
4 h 46 min in.

::

    spb_part   22,157 5,220 4,493 699 171 61 34 29 29 7 7 (pass 12 not ended)
    release-4  21,669 5,335 4,360 558 105 47 26 17 3 3 3 0   12 passes, 8,118 s at 6 threads

Not run
-------

Nothing after the partition's route ran: its metal-free ECO, finish and
views, the top's extraction (which reads the partition's final abstract),
both sign-off runs, the scan, targets, budget, flat timing and IR checks.
The build folder keeps every finished stage. A clone of the same stage
inputs with build/ pointing at it continues with
``make signoff SIGNOFF_ARGS=--record``: the partition's route starts again,
and the top's stages up to its route are kept by their hashes.
