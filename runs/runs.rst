Runs
====

One row per run that decided something. Figures are at the SS corner with
OCV and uncertainty unless the column says otherwise; they rest on the
SRAMs' typical-only timing model, so every slack that involves a bank is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-c4
     - spb_part
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 44,815 cells
     - part-place-1.rst
   * - place-1
     - spb_part
     - global placement
     - -10.3
     - -23.5
     - not timed
     - 0
     - not run
     - 140.6 x 108.8 um core, 54.0%
     - part-place-1.rst
   * - bench-1
     - spb, spb_part
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 250 per kcycle, 13 cycles
     - bench-1.rst
