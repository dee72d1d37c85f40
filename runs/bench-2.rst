Bench, coverage and mutants at RTL freeze
=========================================

Coverage ran at both levels for the first time, the surviving mutants of
bench-1 got better tests, and review case R4 was checked against the RTL. The bench still has the same eleven runs, which take 2.5 s together.
The partition is tested where it stands, in all four placements.

Coverage
--------

Coverage needed no new test and no exclusion. The first runs
(``build/cov_part``, ``build/cov_top``, ``signoff run ... --only
coverage``) reached every line and branch point that the check counts, and
both ``uncovered.txt`` files were empty::

    lines      100 % (at least 90), 697 of 697 covered
    branches   100 % (at least 90), 222 of 222 covered

The crossbar select copies (commit a603faf) landed during this work and
added five line points and three branch points at the top. The old bench
also covers them (a coverage run on an export of commit b01b3dc). The
partition's count did not change.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - bench
     - lines
     - branches
   * - spb_part
     - cov_part
     - bench-1
     - 100 % (480 of 480)
     - 100 % (156 of 156)
   * - spb_part
     - ci/signoff_part
     - this record
     - 100 % (480 of 480)
     - 100 % (156 of 156)
   * - spb
     - cov_top
     - bench-1
     - 100 % (697 of 697)
     - 100 % (222 of 222)
   * - spb
     - ci/signoff_top
     - this record
     - 100 % (702 of 702)
     - 100 % (225 of 225)

Coverage is now part of CI at both levels (``mk/ci.mk``). The two steps
took 121 s (partition) and 242 s (top). Coverage runs beside mutants, which
alone took 120 s and 250 s in ``mut_part`` and ``mut_top``, so the steps
are not longer than before by more than a few seconds.

New tests
---------

- ``test=axi`` reads and writes every register offset with one word
  address bit inverted, wherever that gives an unmapped offset. Every such
  access must answer SLVERR, read 0 and leave CTRL, FAULT and the counters
  as they were.
- ``test=fma``, ``shuffle``, ``const``, ``axi`` and ``workload`` check the
  partitions in lockstep. Every op reaches all four partitions in one cycle
  and the shuffle returns reach them together. With the neighbours driven
  alike, partitions 1 to 3 must then show the same release and request
  ports as partition 0 in every cycle, and BANK_WAIT0 to 3 must be equal.
- ``test=shuffle`` ends with 400 SHFL, LD, FFMA and ST ops at random gaps.
  Each kind writes its own bank, so that releases of different kinds meet
  in one cycle.
- ``test=linkloss`` has an LD and an ST that have sent nothing when all
  four links go down. Both must wait and then run from beat 0, and nothing
  may be lost.
- ``test=linkloss`` has neighbours that return a beat of a lost load while
  the partition may still hold it. No outstanding load matches such a beat,
  so it must be dropped and set ``ls_stray``. This is the rule that R3
  relies on. R3 itself, a neighbour that answers an old load into a new
  load of the same register, stays without a test because the partition
  cannot tell the two apart.

Review case R4
--------------

R4 asks what ends the arbiter's hold when the source that holds it is
cancelled on link loss. The plan says that a collector keeps first place
on a bank only until the fourth beat of its source, and that a bank is
never idle while a request for it waits. The interface says that the
unsent beats of a started ST are cancelled, and that an LD that has sent
nothing runs again from beat 0. It follows that every other access at the
held bank is served while the holder waits and after its source is
cancelled.

The test is in ``test=linkloss``. A store in partition 1 gets six request
credits, so it sends four address beats and two beats of ``rb`` (r7, bank
3) and then waits, and its collector was last granted bank 3 in
mid-source. The test then checks these steps:

1. An FFMA of another warp with every source in bank 3 must complete in
   partition 1 while the store still waits.
2. An LD behind the store, with its source and destination in bank 3, must
   have sent nothing.
3. The link is then lost. The store must be released and ``ls_lost[1]``
   set.
4. After the loss, the LD and a second FFMA with every source in bank 3
   must complete. With two collectors, the FFMA can only take the
   collector that the store held. Later stores check their results.

The RTL passes. The log line in ``ci/signoff_top`` is::

    linkloss: FFMA at the waiting store's bank released by partition 1 31 cycles after it was queued

To see the test fail, it ran on a scratch copy of the RTL whose arbiter
keeps the hold until the holder's last beat is granted, whether or not the
holder still asks. With the earlier link-loss cases taken out, the run
stopped at::

    BENCH FAIL cycle 782: partition 1 did not complete an FFMA at the bank of a waiting store's rb

Mutants
-------

Before: ``build/mut_top`` and ``build/mut_part``, with the bench of
bench-1. After: ``build/ci/signoff_top`` and ``build/ci/signoff_part``. The
top's draw is the same in both runs; only the line numbers of the crossbar
mutants moved.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all
     - control
   * - spb
     - mut_top
     - 26 of 30
     - 19 of 20
   * - spb
     - ci/signoff_top
     - 29 of 30
     - 20 of 20
   * - spb_part
     - mut_part
     - 26 of 30
     - 18 of 20
   * - spb_part
     - ci/signoff_part
     - 27 of 30
     - 18 of 20

The top survivors of bench-1 are now caught as follows (numbers as in
``mutants.csv``):

- ``u_axi.ar_word[9]`` stuck at 0 in the counter decode (4). ``test=axi``
  reads 0x818 and gets OKAY.
- ``from_first[1]`` stuck at 0 in u_part0's release merge (9).
  ``test=shuffle`` fails the lockstep check.
- ``~grant`` bit 4 stuck at 0 in u_part1's bank-wait event (28).
  ``test=axi`` fails the BANK_WAIT comparison.
- ``first_sent`` inverted in u_part0's load-store unit (107). The
  partition sends the ST's first beat where the waiting LD's beat 0 is due,
  and the LD never runs.

At the partition level, the lost-slot match (``!slot_lost[s]`` stuck at 1,
27) is now caught by the lost-load returns. The first failing line of each
run, from ``mutants/runs/NUMBER.log`` of ``ci/signoff_top`` (4 to 107) and
``ci/signoff_part`` (27)::

    4    BENCH FAIL cycle 1440: read of unmapped offset 818 gave response 0
    9    BENCH FAIL cycle 10097: partition 1 release 1/8d differs from partition 0's 1/78
    28   BENCH FAIL cycle 4148: BANK_WAIT1 183, BANK_WAIT0 241 with every source in one bank
    107  BENCH FAIL cycle 1219: partition 0 request tag 520, expected 0e0
    27   BENCH FAIL cycle 1640: FAULT after returns of lost loads: register 008 reads 0000017e, expected 000001fe

Shuffle release guard
---------------------

The last top survivor, ``!(head_last && release_full)`` stuck at 1 in
u_part1's shuffle writeback (26 in ``ci/signoff_top``), is now caught by a
directed case at the end of ``test=shuffle``. The guard acts only when a
shuffle release has waited three cycles in the release merge behind a
load, a store and an FMA release, and the next shuffle's last beat is due
in the fourth. None of 40,000 short random trials reached it, so the case
is built from the bank layout.

Each trial issues seven ops, the same in every partition:

- FMUL r17 of warp 0, so that the last access to bank 1 is an FMA write
- LD r7 (bank 3), whose neighbours return three beats and hold the fourth
- SHFL r14, offered 30 cycles later, whose release is the last before the four
- then SHFL r17 (bank 1), FMUL r9 (bank 1), SHFL r22 (bank 2) and ST r0

SHFL r17 and FMUL r9 reach bank 1 together and take it in turns, so the
shuffle's last beat is written one cycle before the FMUL's. The store reads
its last beat in that cycle, and SHFL r22 follows at once on bank 2. The
held load beat is let go 44 to 60 cycles after the trial starts, one edge
later in each of 17 trials, so that in one trial the load's last write
meets the shuffle's. The four releases then wait together, and each
partition holds SHFL r22's last beat for one cycle. With the mutant,
u_part1 writes it at once and releases r22 one edge ahead of the other
partitions.

Run for this record: ``make bench-local`` with ``BENCH_DIR=build/bench``
(every run passed), the shuffle run on two scratch copies of the RTL, and
``signoff run signoff/spb.toml --only bench,mutants --out build/signoff_top``. The copy
with the guard removed in u_part1 alone, as the check draws it, stopped at::

    BENCH FAIL cycle 12734: partition 1 release 1/d6 differs from partition 0's 0/00

The sign-off run passed bench (14 of 14 items, 47 s) and caught the mutant
with ``test=shuffle`` (number 28 in its ``mutants.csv``)::

    BENCH FAIL cycle 12833: partition 1 release 1/d6 differs from partition 0's 0/00

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all
     - control
   * - spb
     - ci/signoff_top
     - 29 of 30
     - 20 of 20
   * - spb
     - build/signoff_top
     - 30 of 30
     - 20 of 20

The copy with the guard removed in the module, and so in all four
partitions, passes. Every partition then releases r22 one edge earlier.
Each release port showed the tags 27, 40, 69 and b1 on consecutive edges,
and then d6 one edge after b1 instead of two. The interface allows both,
because releases of one partition may come in any order and, while others
wait, at no fixed edge. No release is lost, because the merge takes the
held shuffle release in the cycle in which the guard acts. The case
therefore rests on the lockstep check, and no port check was found that
would catch the change made in every copy; that stands as a weakness of
the bench. Only one of the 17 trials meets the cycle, which the ports
cannot show, so a change of pipeline timing could lose the case without a
failure. Coverage and the partition's sign-off run were not repeated,
since the change only adds stimulus at the end of one run.

Open
----

- Partition, arbiter ``first`` of one bank stuck or not updated (8, 94),
  and the release merge's ``first`` not reset (13). These change only the
  order of grants. The lockstep runs show no difference between the
  partitions, and no stated figure moves.
- Partition, ``stage2_valid`` without reset (29). The register clears one
  edge later from its cleared input, well inside the 8-cycle minimum
  reset.
- Partition, ``known_opcode`` without its upper bound (93). The top
  discards reserved opcodes, so the partition never receives one.

The lockstep check holds only in runs whose neighbours are driven alike.
The runs with random stalls, credit holds or link events per partition
(``ldst``, ``drift``, ``linkloss`` and the reset runs) do not use it.
