.. ============================================================================
.. read_latency_1.rst : read latency per bank from the synthesized netlists
.. ============================================================================

Read latency 1
==============

``make read-latency`` walks the synthesized netlists of both levels (the top
with the slice as a black box, and the slice's own) from the sequencer's
``bank_addr`` registers to the 144 ``u_lane.input_word`` registers of every
lane, and counts one cycle per register and per SRAM read. The run was made at
commit ``f3cdaf0`` and took 21 s.

Every one of the 64 bank, engine and lane combinations gives the same count,
and every bit of every lane is reached::

    Bank  Engine  Lane  Slice          Bits    Cycles
    5     A       0     u_slice_a0      144         5
    5     B       0     u_slice_b0      144         7
    Specification  engine A 5, engine B 7, limit 8
    PASS  every bank gives the same count

The shortest and the longest path agree for every row, so no path of another
length exists between those registers. The check was seen to fail on a copy
of the top netlist in which one crossbar register was replaced by an inverter
(bank to engine A lane 0 gave 4 to 5 cycles) and on a slice netlist given in
place of the top.

Not covered: the netlists after scan insertion and after routing, and the
cycle in which each gated register's enable fires. The stage count follows
every input of a logic cell, select inputs included.
