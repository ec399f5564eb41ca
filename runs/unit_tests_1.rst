.. ============================================================================
.. unit_tests_1.rst : unit tests run by make and CI
.. ============================================================================

Unit tests 1
============

The unit tests under ``tests/unit`` are Verilator testbenches of single top
units and of the slice. ``make unit`` runs all seven one after another, goes
on past a failure, and fails at the end with the names of the tests that
failed. ``make ci-unit``, the fourth job of ``make ci``, runs all but the
top's smoke test. A test passes only when its simulation exits with status 0
and its log holds a line starting with ``PASS``.

Register test
-------------

``tb_registers`` had stopped at its time limit since commit ``80065f4``::

    ERROR 11100 ps: no access in the first cycle after reset
    [100000000] %Fatal: tb_registers.sv:737: Assertion failed in tb_registers: FAIL tb_registers: time limit

That commit made the AXI domain sample ``rst_n`` on ``axi_clk`` before it
gates the readies, and revised the Anteater-IME Interface Specification
(section 1.5) and the top's bench to match. The readies are now low from the
first ``axi_clk`` edge that samples ``rst_n`` low until the first edge that
samples it high, so the first transfer after a core reset is taken one
``axi_clk`` period after that edge. The unit test was not revised. It expected
the write, the data and the read presented during both resets to be taken at
the edge that samples ``rst_n`` high, found the readies low there, withdrew
the requests, and then waited for a write response that never came. The cause
was in the testbench, and the RTL was left as it is.

The test now follows the revised rule. Its reset monitor models the sampled
reset, the first access after a core reset is expected exactly one
``axi_clk`` period after the sampling edge, the requests waiting in a core
reset are presented after the sampling edge, and a new step presents a
``COMMAND`` write as ``rst_n`` falls, which must be taken at the sampling
edge, answered with SLVERR and carried out by no core unit.

.. table:: tb_registers before and after

   ==========================  ==================================  ==========================================
   Figure                      ``c1c50a8``                         ``197324e``
   ==========================  ==================================  ==========================================
   result                      time limit at 100 us                ``PASS tb_registers: 7 flushes, 2 resumes,
                                                                   1 arms, 3 clears``
   first error                 11,100 ps, no access in the first   none
                               cycle after reset
   steps run                   the first only                      all
   ==========================  ==================================  ==========================================

Top smoke test
--------------

``smoke_tb`` prints ``FAIL`` and ends with ``$finish``, so its old makefile
exited with status 0 on a failing run. On a copy of the RTL whose current
buffer keeps macroblock beats after a flush (``keep = push``) it printed
``FAIL: 18 errors at cycle 5643`` and passed. With the ``PASS`` line required,
the same copy fails its target.

Results
-------

The runs were made with the tests and RTL of commit ``197324e``, from an
empty ``build/unit``, one test at a time, with other work loading the machine
(load average 14 to 24 on 15 cores). Both runs of each test are listed, and
each time includes the Verilator build, which takes most of it. Each bad input
is one change to a copy of the RTL outside the repository, and every test
failed on its bad input with the lines shown.

.. table:: Unit tests

   ===================  ==================  ==========  ======  ========================================  ==========================================
   Test                 Target              Time s      Result  What it checks                            Bad input and its failure
   ===================  ==================  ==========  ======  ========================================  ==========================================
   ``tb_merge``         ``unit-merge``      6.0, 7.1    pass    merge of both engines' sums into nine     ``group_key > running_key`` in the best
                                                                shapes, best vectors, comparator flags,   key: ``FAIL cycle 59: shape 0 key
                                                                stray and early dones                     00077e8, expected 00018e7``
   ``tb_result_queue``  ``unit-queue``      4.8, 5.2    pass    beat order and format, hold while         ``port_load = 1``: ``FAIL cycle 28: beat
                                                                ``res_ready`` is low, two-result limit,   changed while res_ready was low``
                                                                flush and reset in mid-result
   ``tb_refill``        ``unit-refill``     10.3, 10.6  pass    refill buffer against a model, commits    offer ignores commits: ``ERROR 18205 ps:
                                                                and clears, flush, reset in mid-traffic   write into a committed column not held``
   ``tb_registers``     ``unit-registers``  12.3, 14.8  pass    AXI handshakes in every order, register   write response stuck at OKAY: ``write
                                                                map, strobes on shared edges, counters,   taken as rst_n falls is 0x00000000,
                                                                each reset alone in mid-traffic           expected 0x00000002``
   ``tb_ecc``           ``unit-ecc``        10.3, 11.0  pass    decode of clean words, every single-bit   survivor 2 of Mutants 2 (``flip[24]``
                                                                error, double and triple errors           stuck at 0): ``FAIL single bit 24``
   ``tb_slice``         ``unit-slice``      54.2, 62.0  pass    bank writes and reads, lane schedule and  survivors 91, 92, 98, 106 and 107, below
                                                                free-order operations against a model
   ``smoke_tb``         ``unit-top``        60.4, 92.7  pass    seven macroblocks through the top with    ``keep = push`` in the current buffer:
                                                                errors, a retry and a flush               ``FAIL: 18 errors at cycle 5643``
   ===================  ==================  ==========  ======  ========================================  ==========================================

The register test also failed on three other copies: readies gated by
``rst_n`` directly, ``core_in_reset`` stuck at 0, and ``arready`` without the
core reset. Each reported ``AXI ready high during a reset``.

The seven tests took 158 s and 203 s in all, and ``make unit`` itself passed
in 186 s on commit ``db1df10``, whose tests are those of ``197324e``. On a
copy whose result queue ignores ``res_ready``, ``make unit`` ran all seven in
186 s and ended with ``unit tests failed: queue`` and status 2. ``make ci-unit`` passed in 113 s
and 115 s, and on a copy whose write response is stuck at OKAY it ended with
``unit tests failed: registers`` and status 2.

Slice mutants
-------------

``tb_slice`` was run on a copy of the RTL with each slice survivor of
Mutants 2 applied to its generate instance alone. It fails on all five, and
on 91, 98, 106 and 107 first in the cycles that Mutants 2 recorded.

.. table:: tb_slice on the slice survivors

   ========  ==========================================  =====================================================
   Survivor  Change                                      First failure
   ========  ==========================================  =====================================================
   91        ``input_stage`` stuck at 1 in the gate of   ``FAIL cycle 720: lane_sum 5ac25cd3c4b294f52c5564aad4,
             staging half 0                              expected 5a122292c0a4e53030356d4a1c``
   92        ``reset_n`` inverted in the read-data gate  ``FAIL cycle 31: bank_rdata 000...000, expected
                                                         858b5a1f...``
   98        gate of next current row 3 on every         ``FAIL cycle 699: lane_sum 5422475318a575762b9943e967``
             current-row load
   106       reference row 3, half 1 enabled in every    ``FAIL cycle 699: lane_sum 486297d03ca6b4ffae611569b5``
             cycle
   107       ``~input_stage`` stuck at 1 in              ``FAIL cycle 699: lane_sum 487aa8d042a2e58aaff11568e4``
             ``reference_load``
   ========  ==========================================  =====================================================

Every failure on survivor 92 comes from the one ``bank_rdata`` check of the
test, which also checks that the word holds between reads. Mutants 2 found
that only this hold, which neither specification states, tells the mutant
apart.

Not checked
-----------

The whole of ``.ci/run`` was not run with the fourth job, so the wall time of
the four jobs side by side was not measured. ``ci-unit`` alone took under
2 minutes, beside a slice job of about 8. The top's smoke test is not in CI.
The mutant copies were made by a script outside the repository and are not
part of any check. ``tb_registers`` drives ``s_axi_wstrb`` at 0xF only, so the
rule that strobes are ignored is not tested at this level. In its scheduled
part ``tb_slice`` still checks that ``lane_sum`` and ``bank_rdata`` hold
between results, which the specifications leave open.
