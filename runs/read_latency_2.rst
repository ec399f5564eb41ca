.. ============================================================================
.. read_latency_2.rst : read latency per bank from the routed netlists
.. ============================================================================

Read latency 2
==============

``make read-latency`` now walks two pairs of netlists, the synthesized ones and
the routed ones (``6_final.v`` of both levels), and writes one report for
each (``read_latency_synth.txt`` and ``read_latency_final.txt`` in
build/anteater_ime/reports). The target fails if either report fails, and it
writes both in any case. The run was made at commit ``07bc609`` on copies of
the netlists of make signoff 4 and took 31 s. It gave the same reports as the
first run of the target at ``db235fd``, where the bad inputs below were run.

The first walk of the routed netlists stopped at once::

    read_latency: FAIL  bank 0: the read path contains a loop through
      [('', ('_00000_', None)), ('', ('_00001_', None)), ('', ('_00002_', None))]

Every flip-flop of the routed netlists is a scan flip-flop (``SDFH``), and
its next state names ``SI`` and ``SE`` as well as ``D``. The walk therefore
followed the scan chains from register to register and met their loops. A
register's data inputs are now the pins on which its next state depends with
``SE`` low, as in the functional mode. That holds only if every ``SE`` pin is
driven by the level's ``scan_en`` port, so the script traces each one back
through buffers and fails on any other driver. The 13,965 scan enables of the
routed netlists (10,064 in the top, 3,901 in the slice) all come from
``scan_en``::

    Scan enables   13965 register pins, each from scan_en and taken as low
    Specification  engine A 5, engine B 7, limit 8
    PASS  every bank gives the same count

.. table:: Before and after

   =============================  ==========  ==========  ==========================
   Netlists                       Engine A    Engine B    Result
   =============================  ==========  ==========  ==========================
   synthesized (read latency 1)   5           7           PASS
   routed, first walk             n/a         n/a         FAIL, loop through scan
   synthesized (this run)         5           7           PASS
   routed (this run)              5           7           PASS
   =============================  ==========  ==========  ==========================

Results by bank
---------------

The tables below give, for each bank, the cycles from the sequencer's
``bank_addr`` registers to the 144 ``u_lane.input_word`` registers of every
lane, in both netlists. They are copied from the two reports. Every bit of
every lane is reached, and the shortest and longest paths agree on every row.

Bank 0 lies in ``u_slice_a0``.

.. table:: Bank 0

   ======  ====  ============  ====  ===========  ======
   Engine  Lane  Slice         Bits  Synthesized  Routed
   ======  ====  ============  ====  ===========  ======
   A       0     u_slice_a0     144            5       5
   A       1     u_slice_a1     144            5       5
   A       2     u_slice_a2     144            5       5
   A       3     u_slice_a3     144            5       5
   B       0     u_slice_b0     144            7       7
   B       1     u_slice_b1     144            7       7
   B       2     u_slice_b2     144            7       7
   B       3     u_slice_b3     144            7       7
   ======  ====  ============  ====  ===========  ======

Bank 1 lies in ``u_slice_a1``.

.. table:: Bank 1

   ======  ====  ============  ====  ===========  ======
   Engine  Lane  Slice         Bits  Synthesized  Routed
   ======  ====  ============  ====  ===========  ======
   A       0     u_slice_a0     144            5       5
   A       1     u_slice_a1     144            5       5
   A       2     u_slice_a2     144            5       5
   A       3     u_slice_a3     144            5       5
   B       0     u_slice_b0     144            7       7
   B       1     u_slice_b1     144            7       7
   B       2     u_slice_b2     144            7       7
   B       3     u_slice_b3     144            7       7
   ======  ====  ============  ====  ===========  ======

Bank 2 lies in ``u_slice_a2``.

.. table:: Bank 2

   ======  ====  ============  ====  ===========  ======
   Engine  Lane  Slice         Bits  Synthesized  Routed
   ======  ====  ============  ====  ===========  ======
   A       0     u_slice_a0     144            5       5
   A       1     u_slice_a1     144            5       5
   A       2     u_slice_a2     144            5       5
   A       3     u_slice_a3     144            5       5
   B       0     u_slice_b0     144            7       7
   B       1     u_slice_b1     144            7       7
   B       2     u_slice_b2     144            7       7
   B       3     u_slice_b3     144            7       7
   ======  ====  ============  ====  ===========  ======

Bank 3 lies in ``u_slice_a3``.

.. table:: Bank 3

   ======  ====  ============  ====  ===========  ======
   Engine  Lane  Slice         Bits  Synthesized  Routed
   ======  ====  ============  ====  ===========  ======
   A       0     u_slice_a0     144            5       5
   A       1     u_slice_a1     144            5       5
   A       2     u_slice_a2     144            5       5
   A       3     u_slice_a3     144            5       5
   B       0     u_slice_b0     144            7       7
   B       1     u_slice_b1     144            7       7
   B       2     u_slice_b2     144            7       7
   B       3     u_slice_b3     144            7       7
   ======  ====  ============  ====  ===========  ======

Bank 4 lies in ``u_slice_b0``.

.. table:: Bank 4

   ======  ====  ============  ====  ===========  ======
   Engine  Lane  Slice         Bits  Synthesized  Routed
   ======  ====  ============  ====  ===========  ======
   A       0     u_slice_a0     144            5       5
   A       1     u_slice_a1     144            5       5
   A       2     u_slice_a2     144            5       5
   A       3     u_slice_a3     144            5       5
   B       0     u_slice_b0     144            7       7
   B       1     u_slice_b1     144            7       7
   B       2     u_slice_b2     144            7       7
   B       3     u_slice_b3     144            7       7
   ======  ====  ============  ====  ===========  ======

Bank 5 lies in ``u_slice_b1``.

.. table:: Bank 5

   ======  ====  ============  ====  ===========  ======
   Engine  Lane  Slice         Bits  Synthesized  Routed
   ======  ====  ============  ====  ===========  ======
   A       0     u_slice_a0     144            5       5
   A       1     u_slice_a1     144            5       5
   A       2     u_slice_a2     144            5       5
   A       3     u_slice_a3     144            5       5
   B       0     u_slice_b0     144            7       7
   B       1     u_slice_b1     144            7       7
   B       2     u_slice_b2     144            7       7
   B       3     u_slice_b3     144            7       7
   ======  ====  ============  ====  ===========  ======

Bank 6 lies in ``u_slice_b2``.

.. table:: Bank 6

   ======  ====  ============  ====  ===========  ======
   Engine  Lane  Slice         Bits  Synthesized  Routed
   ======  ====  ============  ====  ===========  ======
   A       0     u_slice_a0     144            5       5
   A       1     u_slice_a1     144            5       5
   A       2     u_slice_a2     144            5       5
   A       3     u_slice_a3     144            5       5
   B       0     u_slice_b0     144            7       7
   B       1     u_slice_b1     144            7       7
   B       2     u_slice_b2     144            7       7
   B       3     u_slice_b3     144            7       7
   ======  ====  ============  ====  ===========  ======

Bank 7 lies in ``u_slice_b3``.

.. table:: Bank 7

   ======  ====  ============  ====  ===========  ======
   Engine  Lane  Slice         Bits  Synthesized  Routed
   ======  ====  ============  ====  ===========  ======
   A       0     u_slice_a0     144            5       5
   A       1     u_slice_a1     144            5       5
   A       2     u_slice_a2     144            5       5
   A       3     u_slice_a3     144            5       5
   B       0     u_slice_b0     144            7       7
   B       1     u_slice_b1     144            7       7
   B       2     u_slice_b2     144            7       7
   B       3     u_slice_b3     144            7       7
   ======  ====  ============  ====  ===========  ======

Registers of one path
---------------------

The routed report lists the registers of one shortest path to lane 0 of each
engine. Bank 0 is given below, and the other banks differ in the slice of
their bank. The path shown for bank 2 goes through the check-bit SRAM
(``u_bank.u_check``) instead of the pixel SRAM, as do those of every bank in
the synthesized report. Both SRAMs give the same count::

    Bank 0, edge 0: bank_addr
      A  1  u_slice_a0/access_addr
      A  2  u_slice_a0/u_bank.u_pixels (SRAM read)
      A  3  u_slice_a0/bank_rdata
      A  4  lane_word_a
      A  5  u_slice_a0/u_lane.input_word
      B  5  u_crossbar.delay_word
      B  6  lane_word_b
      B  7  u_slice_b0/u_lane.input_word

Bad inputs
----------

The script was seen to fail on three altered copies of the routed netlists:

- the crossbar register ``lane_word_a[65]`` of the top replaced by an inverter
  from its ``D`` to its ``QN`` net gave ``4 to 5`` cycles to engine A and
  ``6 to 7`` to engine B from every bank (exit 1, 18 FAIL lines),
- the ``D`` pin of the slice's ``bank_rdata[7]`` register tied to ``1'b0``
  gave ``143 of 144 lane input bits`` on all 64 rows (exit 1),
- the ``SE`` pin of ``lane_word_a[65]`` moved to a register output stopped
  the run with ``SE is driven through SDFHx1_ASAP7_75t_L ('IQN'), not from
  scan_en`` (exit 2, no report written).

``make read-latency`` with the first of these in place of the routed top
wrote a passing synthesized report and a failing routed one, and exited with
an error.

Not covered
-----------

The walk counts registers and SRAM reads and does not time the paths, which
is sign-off's part. It does not see the cycle in which each gated register's
enable fires, and it follows every input of a logic cell, select inputs
included. The SRAM read is counted as one cycle from the memory group of the
SRAMs' Liberty view. The shift mode is not walked.
