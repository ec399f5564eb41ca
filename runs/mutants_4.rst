.. ============================================================================
.. mutants_4.rst : top mutant survivors after the error-reporting mend
.. ============================================================================

Mutants 4
=========

Sign-off ``mutants`` was run on the top (``signoff/anteater_ime.toml``,
``--only lock,design,bench,coverage,mutants``, 4 cores) at commit
``41d1a15``, whose RTL carries the error-reporting mend of ``95055dd``. The
bench passed 15 of 15 runs and coverage 3 of 3. The check passed in 774 s
with five survivors, four of them those of Mutants 3::

    PASS  mutants      2 of 2 items passed, 774 s
    note: survivor 12 (all): rtl/anteater_ime.sv:241: slice_reset_n inverted
      in 'lane_ecc_uncorrectable_a & {LANES{slice_reset_n}}', in the logic of
      u_comparator.lane_ecc_uncorrectable_a (Yosys's $and, pin B, bit 2 of 4)

The outcome of each draw is listed below.

.. table:: Mutant draw

   =========  =======  ======  ========  ====
   Draw       Counted  Caught  Survived  Bar
   =========  =======  ======  ========  ====
   all        30       28      2         26
   control    20       17      3         14
   =========  =======  ======  ========  ====

One more control mutant was proved equivalent and replaced.

New survivor
------------

Mutant 12 hides engine A's uncorrectable flag of lane 2 from the comparator
while the slices run, and passes it while their reset copy is low. The
bench cannot reach it: a memory injection reaches lane 0 of each engine
alone, and engine B's flag of the same word, two cycles later, marks the
search as before. The unit test ``make unit-flags`` (tests/unit/top,
``lane_flags_tb.sv``) forces each lane flag of each engine alone during a
search and in the cycle in which the top's units have left a one-cycle reset
and the slices have not, and checks the result headers, ``ERROR_STATUS`` and
the counters. It fails on mutant 12 with four errors::

    ERROR: cycle 2945: uncorrectable A lane 2: header is 0, expected 30000
    ERROR: cycle 2951: uncorrectable A lane 2: ERROR_STATUS is 4, expected 5
    ERROR: cycle 13860: second header after the reset is 30001, expected 1
    ERROR: cycle 13867: ERROR_STATUS after the reset is 1, expected 0

It also fails on each of the twelve single-lane inversions of the three
masks (corrected and uncorrectable of engine A, uncorrectable of engine B),
and passes on the RTL in 70 s. No sign-off check catches mutant 12.

Weaknesses of the unit test
---------------------------

- It forces the top's nets from the slices, so the slices' own flag logic
  is not in the loop, and it reads a few internal nets to time its forces.
- A released net keeps its forced value through the next edge in
  Verilator, so the test holds every lane of a forced kind low for one
  more cycle, which would hide a real flag in that cycle.
- Flags lie 200 cycles into a search, so the search that a flag near a
  search boundary counts against is not tested. Engine B's corrected flag
  is forced only in the reset window.

The other four survivors and their verdicts are those of Mutants 3.
