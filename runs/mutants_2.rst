.. ============================================================================
.. mutants_2.rst : mutant survivors of the slice and their analysis
.. ============================================================================

Mutants 2
=========

Sign-off ``mutants`` on the slice (``signoff/ime_slice.toml``) tests the
slice where it stands, in the eight slices of the top's bench, and a mutant is
applied to the slice module, so every slice of both engines carries it. The
diagnostic run of make signoff 3 (bench of commit ``c7d32df``) passed with six
survivors that had not been analysed. A run on commit ``d3c2a5f`` drew the
same 50 mutants and left the same six::

    PASS  mutants      2 of 2 items passed, 117 s
    note: survivor 2 (all): rtl/ime_ecc_decode.sv:42: u_lane.u_decode.g_word[0].flip[24] stuck at 0
    note: survivor 91 (control): rtl/ime_lane.sv:205: u_lane.input_stage stuck at 1 in
      'input_load & input_stage', in the logic of u_lane.g_staging_half[0].u_gate.enable
    note: survivor 92 (control): rtl/ime_slice.sv:126: reset_n inverted in '~reset_n',
      in the logic of u_rdata_gate.enable
    note: survivor 98 (control): rtl/ime_lane.sv:294: 'input_cur_row == 2'(r)' stuck at 1,
      in the logic of u_lane.g_next_row[3].u_gate.enable
    note: survivor 106 (control): rtl/ime_lane.sv:261: 'input_shift != SHIFT_NONE' stuck at 1
      in 'assign half_enable = (input_shift != SHIFT_NONE)', in the logic of
      u_lane.g_reference_row[3].g_half[1].half_enable
    note: survivor 107 (control): rtl/ime_lane.sv:233: '~input_stage' stuck at 1,
      in the logic of u_lane.reference_load

The tests below were added on branch ``mutants2``, and the figures after
them come from sign-off on commit ``331db15``.

Survivors
---------

Each survivor was worked through against the RTL, the Anteater-IME Design
Specification and the Anteater-IME Interface Specification, both at the top's
outputs and at the slice's own ports. The outcome is listed below.

.. table:: Survivors and verdicts

   ======  ===============================================  ================  =====================================
   Number  Change                                           Top outputs       Verdict
   ======  ===============================================  ================  =====================================
   2       single error in data bit 24 of code word 0       result costs      caught by ``test=ecc_single``
           not corrected
   91      half 0 of staging also loads on every half-0     none              changes ``lane_sum``, caught by the
           reference load                                                     slice unit test
   92      bank output register loads in every cycle out    ``res_data``      changes only values that the
           of reset and holds in reset                      while not valid   specifications leave open
   98      row 3 of the next current copy takes every       none              changes ``lane_sum``, caught by the
           current-row load of its slice                                      slice unit test
   106     reference row 3, half 1 loads the corrected      ``res_data``      changes ``lane_sum``, caught by the
           word in every cycle without a shift              while not valid   slice unit test
   107     a staging load also writes the reference half    none              changes ``lane_sum``, caught by the
           that its row and half inputs name                                  slice unit test
   ======  ===============================================  ================  =====================================

Survivor 2 leaves a single error in pixel 3, bit 0, of the low code word as
read while still flagging it as corrected, against section 2.7 of the design
specification. No injection of ``test=ecc_single`` inverted bit 24. The run
now ends with a ninth search whose block is a copy at (-16, -32), with bit 24
armed while the block is idle. Such an injection lands in the first word that
row port 0 delivers for a load, which is store row 0 of column ``c0`` loaded
into lane 0 in fill cycle 0 of strip 0. The candidate at (-16, -32) compares
block row 0 with exactly that word, so every shape expects cost 0 there, and
any data bit left wrong raises the costs of the shapes that hold its pixel.
With the mutant the four shapes that contain block pixel (0, 3) report
cost 1::

    ERROR ecc_single cycle 5534 step 95: result 8 beat 0: expected 0420000000080008, seen 0420000100080008
    ERROR ecc_single cycle 5535 step 95: result 8 beat 1: expected 0420000004200000, seen 0420000004200001
    ERROR ecc_single cycle 5536 step 95: result 8 beat 2: expected 0420000004200000, seen 0420000004200001
    ERROR ecc_single cycle 5537 step 95: result 8 beat 3: expected 0420000004200000, seen 0420000004200001
    BENCH FAIL

Survivor 91 cannot change a top output. The staging register is read only by
a step, at ``k`` = 3 of rows ``v'`` = 0 to 30, and half 0 is loaded at
``k`` = 0 of the same row (design specification, section 2.6). Reference
loads are issued only in the eight fill cycles, so none falls between that
load and its step, and the extra loads in a fill are replaced before the first
step. At the slice ports, however, section 2.5 allows a reference load in any
cycle without a shift. A half-0 reference load between a staging load and its
step then moves the reference word into row 3.

Survivor 92 changes ``bank_rdata`` only where no value is specified. In the
third cycle after an access (interface specification, section 5.1) both
versions hold the read word. Elsewhere, and during reset, the mutant shows the
SRAM's idle output or a held word, where the interface specification states
no value. At the top, the row port registers load only in load cycles, each
from a bank that the same issue entry read, and in reset, when the words reach
only lane registers that every search fills again before use, as for
survivor 90 of Mutants 1. The slice unit test fails on this mutant, but only
through its check that ``bank_rdata`` holds between reads, which neither
specification states, so no test written from them can catch it.

Survivor 98 cannot change a top output, for the reason given for survivor 95
of Mutants 1. The current buffer loads rows 0 to 15 in order, a slice takes its
four rows with ``lane_cur_row`` 0 to 3 in that order, and the swap waits for
all 16 (design specification, section 6.4). Row 3 is therefore written last
before every swap, and a flush or reset starts the load again at row 0. At the
slice ports the rows may be loaded in any order, and with row 3 loaded first
the swap passes another row's pixels into current row 3.

Survivor 106 cannot change a valid top output. The cycles without a shift are
the fill cycles, in which row 3, half 1 is written last (``t`` = 7), the last
compute cycle of a strip (``v'`` = 31, ``k`` = 3), whose candidates come from
the state that the cycle starts with, and idle and reset cycles. Every strip
fills the reference register again before its first compute cycle. At the
slice ports a staging load without a shift, or a fill in another order,
overwrites the half.

Survivor 107 cannot change a top output. The sequencer issues staging loads
only at ``k`` = 0 and 1, together with a rotation, which already clocks every
reference half and selects the rotated value, so the extra clock enable
changes no register. At the slice ports section 2.5 allows a staging load
without a shift, and the word then also lands in a reference half.

With ``scan_en`` high every clock gate is open. Survivors 91, 92, 98, 106
and 107 change only clock-gate enables, so none changes the shift mode.

New tests
---------

The tests added are listed below with the survivors that each fails on. The
slice unit test was run with its own Verilator command, and ``test=ecc_single``
with the Verilator command and memory models of the sign-off bench, each on a
copy of the RTL with one survivor applied by hand outside the repository.

.. table:: New tests

   ==============================================  ================================  ==============================
   Test                                            Fails on                          Passes on
   ==============================================  ================================  ==============================
   ``test=ecc_single``, ninth search               2 (result 8, beats 0 to 3)        commit ``331db15`` RTL
   ``tb_slice``, lane operations in free order     91 (cycle 720), 98, 106 and 107   commit ``331db15`` RTL, seeds
                                                   (cycle 699)                       1, 7, 99 and 12345
   ==============================================  ================================  ==============================

The free-order part of ``tb_slice`` drives sequences that the top never issues
against a model of the lane registers written from the lane operations of
section 2.5: a fill in reverse order with the current rows from row 3 down,
staging loads without a shift, a reference load between a staging load and
its step, current rows out of order before a swap, and 320 cycles of random
legal operations. It checks ``lane_sum`` only in the cycle that carries a
result. Every failure above comes from the directed part, so it does not
depend on the seed. The same part also fails on survivors 21 and 95 of
Mutants 1 when they are applied to the lane module (cycles 699 and 89). The
existing ``tb_ecc``, which decodes every single-bit error, fails on
survivor 2 as well.

``tb_slice`` itself had failed 277 of 1,912 checks since the slice began to
register ``rst_n`` (commit ``df529ab``), because it drove its first access in
the cycle of the release and its all-ones write in the first reset cycle,
both of which the slice still takes. It now follows section 5.1 of the
interface specification, drives the first access in the cycle after the
release, and keeps the flags of the load made just before reset. Driving the
all-ones write in the first reset cycle makes it fail again, so the
write-in-reset check is live.

Trace comparison
----------------

Every top output was hashed at every ``clk`` edge in all nine bench runs,
with no mutant and with each of survivors 91, 92, 98, 106 and 107, built with
the sign-off bench's Verilator command. From the zero start the traces of all
five matched those without a mutant in every run, while survivor 2 changed
the trace of ``test=ecc_single``.

From a random start (``+verilator+seed+2 +verilator+rand+reset+2``) in
``test=workload``, ``reset_core``, ``reset_short`` and ``ecc_single``,
survivors 91, 98 and 107 still matched. Survivors 92 and 106 changed only
``res_data`` while ``res_valid`` was low, between the first reset and the
first result (cycles 15 to 1,465 and 12 to 14 of ``test=workload``), because
the result port register follows its queue entry while not valid, and the
entries load keys formed in reset. The interface specification leaves
``res_data`` open while ``res_valid`` is low. No difference followed any later
reset. The tracing was a one-time comparison and is not part of the bench.

Results
-------

On commit ``331db15`` the slice's check passed with five survivors, and its
draw records survivor 2 as caught::

    PASS  mutants      2 of 2 items passed, 137 s
    2,all,caught,test=ecc_single,rtl/ime_ecc_decode.sv:42: u_lane.u_decode.g_word[0].flip[24] stuck at 0

The figures before and after the new tests are listed below. For each of the
five remaining survivors the check's proof at the slice's ports ends with
``Networks are not equivalent``, the miter output asserted within three
cycles. This agrees with the analysis above, in which each changes a slice
output only under inputs that the top never drives.

.. table:: Sign-off function checks

   ==========================  ===================  ===================  =====
   Figure                      ``d3c2a5f``          ``331db15``          Bar
   ==========================  ===================  ===================  =====
   slice mutants, all          29 of 30             30 of 30             26
   slice mutants, control      15 of 20             15 of 20             14
   slice survivors             6                    5
   slice lines, branches       100%, 100%           100%, 100%           90%
   top mutants, all            not run              29 of 30             26
   top mutants, control        not run              17 of 20             14
   top lines, branches         not run              100%, 98.6%          90%
   ``bench_mb_cycles``         544                  544                  570
   ==========================  ===================  ===================  =====

The top's run left survivors 21, 90, 93 and 95, those of Mutants 1, and
proved one more control mutant equivalent.

Not covered
-----------

The unit tests are not run by sign-off, by CI or by make, so survivors 91,
92, 98, 106 and 107 stay survivors of the sign-off draw, and the slice unit
test guards them only when it is run by hand. The slice's bench list in its
design description has no ``test=reset_short``, so that run does not count
for the slice's mutants. The check was not run with another seed. Gatesim and
the other sign-off checks were not run for these changes.

In its scheduled part ``tb_slice`` still checks that ``lane_sum`` and
``bank_rdata`` hold between results, which neither specification states.
A run of the other unit tests found ``tb_registers`` failing (``no access in
the first cycle after reset``, then its time limit), which was not examined
further. With the kit's own SRAM model, which ORs each write into the old
word, ``test=reset_short`` fails with 8 errors, because it and ``test=ring``
write 384 and 448 addresses again with new data. The sign-off bench corrects
the model, and both runs pass there.
