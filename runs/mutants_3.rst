.. ============================================================================
.. mutants_3.rst : top mutant survivors after the reset registers
.. ============================================================================

Mutants 3
=========

Sign-off ``mutants`` was run on the top (``signoff/anteater_ime.toml``,
together with ``lock``, ``design``, ``bench`` and ``coverage``) on the RTL and
bench of commit ``2d3589b``, in which the top's units and the slices take
``rst_n`` through reset registers. It passed in 962 s with the four survivors
of Mutants 1::

    PASS  mutants      2 of 2 items passed, 962 s
    note: survivor 21 (all): rtl/ime_lane.sv:262: 'input_row == 2'(r)' stuck at 1
      in 'reference_load & (input_row == 2'(r))', in the logic of
      u_slice_b1.u_lane.g_reference_row[3].g_half[0].half_enable
    note: survivor 90 (control): rtl/ime_slice.sv:116: u_slice_a0.read_pending stuck at 1
    note: survivor 93 (control): rtl/ime_lane.sv:147: u_slice_b0.u_lane.u_word_gate.enable stuck at 1
    note: survivor 95 (control): rtl/ime_lane.sv:294: u_slice_b2.u_lane.input_cur_load inverted
      in 'input_cur_load & (input_cur_row == 2'(r))', in the logic of
      u_slice_b2.u_lane.g_next_row[3].u_gate.enable

The outcome of each draw is listed below.

.. table:: Mutant draw

   =========  =======  ======  ========  ====
   Draw       Counted  Caught  Survived  Bar
   =========  =======  ======  ========  ====
   all        30       29      1         26
   control    20       17      3         14
   =========  =======  ======  ========  ====

One more control mutant, ``u_refill.gate_reset_n`` stuck at 1, was proved
equivalent and replaced. The check records no proof result for the four
survivors.

Survivors
---------

Each survivor was worked through against the RTL, the Anteater-IME Design
Specification and the Anteater-IME Interface Specification, at the top's
outputs and at the slice's own ports. The outcome is listed below.

.. table:: Survivors and verdicts

   ======  ===============================================  ===========  ======================================
   Number  Change                                           Top outputs  Verdict
   ======  ===============================================  ===========  ======================================
   21      reference row 3, half 0 of ``u_slice_b1`` also   none         changes ``lane_sum``, caught by the
           takes the half-0 loads of rows 0 to 2                         slice unit test
   90      bank output register of ``u_slice_a0`` loads     none         changes only values that the
           in every cycle                                                specifications leave open
   93      lane input word of ``u_slice_b0`` loads in       none         changes only values that the
           every cycle                                                   specifications leave open
   95      row 3 of the next current copy of                none         changes ``lane_sum``, caught by the
           ``u_slice_b2`` skips its own load and loads in                slice unit test
           every cycle with row 3 and no load
   ======  ===============================================  ===========  ======================================

Survivor 21 cannot change a top output. Reference loads are issued only in the
eight fill cycles of a strip, rows 0 to 3 in order with half 0 first (design
specification, section 2.6), and the sequencer issues one entry in every cycle
from the start of a search to its end. The row's own word, loaded at ``t`` =
6, is therefore the last half-0 load before the first compute at ``t`` = 8,
and a reset during a fill is followed by a complete fill from ``t`` = 0. At
the slice ports section 2.5 allows the loads in any order, and a half-0 load
of another row after that of row 3 also lands in row 3. The slice unit test
fails in its free-order part, in the second fill, which loads rows 0 to 3 in
order with a compute in every cycle::

    FAIL cycle 699: lane_sum 475a5950bebdd4a129f5198a49, expected 459297cfc0a6b4b82e611569b5

Survivor 90 changes ``bank_rdata`` only where no value is specified. After
every read driven in cycle ``t`` whose pipeline stays out of reset, both
versions load the read word at the edge that ends cycle ``t + 2``, so it is on
``bank_rdata`` in cycle ``t + 3`` (interface specification, section 5.1).
Elsewhere the mutant shows the SRAM's output where the design holds a word.
One case differs in cycle ``t + 3``: a read driven in the cycle in which the
slice's ``rst_n`` falls, followed by a reset of one cycle, reaches the SRAM,
but the reset clears ``read_pending``. The design then shows the word that the
register took in the reset cycle, and the mutant shows the read word. After a
longer reset both show the read word, because the reset holds the gate open.
Neither specification states the outcome of a read that meets a reset, and the
top discards such a word. At the top, the row port registers load in lane load
cycles, each from a bank that the same issue entry read, and in the reset
cycles, as found for this survivor in Mutants 1. The slice unit test fails on
this mutant only through its check that ``bank_rdata`` holds between reads in
the top's schedule, which neither specification states, as for survivor 92 of
Mutants 2::

    FAIL cycle 31: bank_rdata 000000000000000000000000000000000000, expected 858b5a1f1475327288d168c0505bff5e28c8

With that check turned off in a copy, the test passes on the mutant.

Survivor 93 changes only lane registers after a reset and ``lane_sum`` between
results. Out of reset every use of the lane input word is qualified by the
captured ``lane_load`` (check-bit flags, a staging half, a reference half
without a shift), and the design loads the word at the edge that captures that
``lane_load``. In reset both versions load it in every cycle. They differ only
in the first cycle of a lane reset, in which the design holds the last loaded
word and the mutant the ``lane_word`` of the cycle before, and in that cycle
both staging halves and, when the captured shift is none, every reference half
load the corrected word. Worked through for a reset of one cycle (``rst_n``
low in cycle ``R``, lane in reset in ``R + 1``), staging and reference leave
reset with different contents, which stay until they are loaded again. After a
longer reset the second reset cycle loads the same word in both, and after a
reset of four or more cycles the sum register, which loads in every reset
cycle, holds a different value until the next result. Neither specification
gives the lane registers after a reset, or ``lane_sum`` outside the cycle of a
result, so no test written from them can catch this mutant. At the top every
search fills the reference again before its first compute and loads both
staging halves before each step, and the sums formed in reset carry no compute
tag.

Survivor 95 cannot change a top output. The current buffer drives
``lane_cur_row`` = row mod 4 on one bus for the four slices of an engine, with
the load enable of slice row / 4, and while it waits for a beat the bus shows
the next row without a load. Row 3 of the mutant in ``u_slice_b2`` (rows 8 to
11) takes the slice's current-data input register, which holds the slice's
last own row, in every cycle in which the bus shows row 3 and the slice has no
load. Row 15 follows row 11 before every swap (design specification, section
6.4), so the row ends with row 11, written at the edge that writes row 15 into
``u_slice_b3``, which the design itself needs before the swap. A flush or a
reset starts the load again at row 0. The argument holds only for slices 0 to
2, which see a later row 3 on the bus. A slice driven alone loses its own row
3 when the swap follows before any cycle with row 3 and no load. The slice
unit test fails in its first result of strip 0, in the top's schedule, where
the swap follows the four row loads::

    FAIL cycle 89: lane_sum 4bd2d9958aace5dca8e53d2bb7, expected 494aec9780b945c027157fcb03

With ``scan_en`` high every clock gate is open. All four survivors change
only clock-gate enables, so none changes the shift mode.

New test
--------

The survivor analysis of 90 and 93 rests on resets, and the slice unit test
had one reset, of three cycles. ``tb_slice`` now ends with resets in free
order: 48 resets of 1 to 4 cycles in random legal lane operations and bank
accesses. Each reset starts with a read and random legal operations in the
cycle in which ``rst_n`` falls, which the slice still takes, drives a write of
all ones and random lane controls in every cycle that the slice does not take,
and ends with a read and a lane load in the first cycle that it takes again.
Each write goes to a new address, because the kit's SRAM model ORs a write
into the old word. Sums and read words whose pipeline meets the reset are not
checked, and the lane is loaded again, in random order, before its next
compute. In free order ``bank_rdata`` is now checked only three cycles after a
read, as ``lane_sum`` already was.

The test was run with the Verilator command of its makefile on the design and
on copies of the RTL outside the repository, each with one mutant applied by
hand. The outcome is listed below.

.. table:: Slice unit test on each mutant

   ==================================  ==============================  ===============================
   Mutant                              First failure                   Resets in free order
   ==================================  ==============================  ===============================
   survivor 21                         cycle 699, free order           fail from cycle 1069
   survivor 90                         cycle 31, held ``bank_rdata``   pass
   survivor 93                         none                            pass
   survivor 95                         cycle 89, first result          fail from cycle 1074
   lane load flag not reset            cycle 1333, ECC flags           fail, the only part that does
   bank input register takes accesses  cycle 542, write in reset       fail from cycle 1136
   in reset
   survivors 91, 92, 98, 106, 107 of   cycles 720, 31, 699, 699, 699   not examined
   Mutants 2
   ==================================  ==============================  ===============================

On the design the test passes with seeds 1, 7, 99 and 12345, and with the
default seed it makes 9,443 checks::

    PASS tb_slice: 9443 checks, 2464 loaded words, 1882 sums in free order, 48 resets

The faults in the lane load flag and the bank input register are not mutants
of the check. They were applied to show that the new part sees a load or an
access taken in reset, and no other part of ``tb_slice`` catches the first.
All unit tests pass on commit ``2d3589b`` with the new part (``tb_merge``,
``tb_result_queue``, ``tb_refill``, ``tb_registers``, ``tb_ecc``, ``tb_slice``
and the top's smoke test).

Trace comparison
----------------

A separate random run of 40,000 cycles with 226 resets of 1 to 4 cycles (57,
50, 61 and 58 of each length) wrote every functional slice output in every
cycle, with the design and with survivors 90 and 93. It tracked which lane
register pixels were loaded since the last reset and checked only sums of
loaded state, read words and flags, 80,863 checks in all, which passed for all
three. Survivors 21 and 95 failed it.

The traces of survivor 93 differed in ``lane_sum`` in 879 cycles, after 27 of
the resets of one cycle and 7 of those of four, and in none of the checked
cycles. Those of survivor 90 differed in ``bank_rdata`` in 13,169 cycles, in
none of the checked cycles. The reads whose pipeline met a reset are listed
below. The run was a one-time comparison outside the repository and is not
part of the tests.

.. table:: Reads that meet a reset

   ============  ==============================  ======================  ======================
   Reset cycles  Read driven                     Design                  Survivor 90
   ============  ==============================  ======================  ======================
   1             in the cycle ``rst_n`` falls    41 of 41 not delivered  41 of 41 delivered
   2 to 4        in the cycle ``rst_n`` falls    101 of 101 delivered    101 of 101 delivered
   1 to 4        one cycle earlier               148 of 148 delivered    148 of 148 delivered
   ============  ==============================  ======================  ======================

Not covered
-----------

No test can catch survivors 90 and 93 at the top or from the specifications,
so both stay survivors of the sign-off draw. Survivors 21 and 95 are caught
only by the slice unit test, which CI and make signoff run and sign-off does
not. Sign-off was not run again, because the new part lies outside its
bench, and the check was not run with another seed. The analysis of survivors
21 and 95 at the top rests on the sequencer's fill order and the current
buffer's row order. No top-level trace comparison was made on this commit, so
the verdicts for the top rest on the analysis above and on the bench runs of
the check.

The interface specification states no outcome for a slice read that meets a
reset. The design drops the word of a read driven in the cycle in which the
slice's ``rst_n`` falls when the reset lasts one cycle, and delivers it after
a longer reset. The top never uses such a word, but read literally, section
5.1 of the interface specification gives the word three cycles after every
access, which the design misses in this case. No test was added for it,
because no outcome is specified.

In its scheduled part ``tb_slice`` still checks that ``lane_sum`` and
``bank_rdata`` hold between results, which neither specification states.
