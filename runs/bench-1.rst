Bench and mutants, first full set
=================================

The eleven bench runs were run by ``signoff run signoff/spb.toml --only
lock,design,bench,mutants`` and the same for ``signoff/spb_part.toml``,
whose bench is the top's with the partitions tested where they stand.
Both passed design and bench (14 of 14 items each, 31 to 33 s). The
workload printed::

    figures: bench_warp_instr_per_kcycle=250 bench_shuffle_latency_cycles=13

Before that, three runs (``reset_core``, ``reset_both``, ``linkloss``)
failed with::

    BENCH FAIL cycle 511: partitions in reset: out_valid 1111 in_credit 1000 up 1111

The top had an extra register between its synchronizer and the partitions,
so the load-store outputs fell one edge after the partitions' reset
should have begun (edge E+2 of the interface's "Resets"). The register was
removed and all runs passed.

Mutants. With only the workload run listed, the partition caught 18 of 30
(60%) and 13 of 20 control mutants (65%). With all eleven runs it passed.
The top then caught 25 of 30 (83.3%, below 85%); two survivors were
untested behaviour that a test could reach:

- the divider never stopping with both resets held, now checked in
  ``test=reset_both`` by holding both resets for 32 cycles;
- offsets whose low word bits alias a counter, now read in ``test=axi``.

With those the top passed at 26 of 30. Four survivors remain listed by the
check and are open: ``u_axi.ar_word[9]`` in the counter decode, the
round-robin ``from_first`` bit of the release queue, the shuffle
writeback's ``release_full`` guard, and one bit of ``evt_bank_wait``; and
one control survivor in the load-store unit's ``first_sent``.

A planted change of ``STAGING_CREDITS`` from 3 to 7 was not caught by any
run: the fan-out sends to all four partitions together and the op queue
holds three ops, so a partition can fall at most three shuffles behind,
and the third staging buffer is never needed at these sizes.
