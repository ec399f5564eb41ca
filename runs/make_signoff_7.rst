.. ============================================================================
.. make_signoff_7.rst : both levels from an empty build folder, next flow
.. ============================================================================

make signoff 7
==============

Both levels built from an empty build folder on a new machine, by the flow of
commit ``a95c326`` up to the top's global route, which was stopped and run
again by ``491be07``. The slice's stages ran at 7 threads, the top's at 8
and its detailed route at 12 (pinned from ``a95c326``). The top's route
shared the machine with the slice's route and repair for its first three
hours, 19 threads on 15 cores, which slowed both.

New in this build, against make signoff 6:

- the top's clock tree walks each scan chain again in clock order once the
  tree is built, and moves port buffers more than 20 um from their pin to it
  (run anteater_ime cts 9);
- the top's global route repairs setup and hold again after its last reroute
  (``flow/grt_close_anteater_ime.tcl``, below).

Slice
-----

=================  ==========================================================
Stage              Result
=================  ==========================================================
placement          setup +30.0 ps (ideal clocks), 6,811 um2 of cells, 51%
clock tree         setup +2.7 ps, hold +4.7 ps, 1,958 hold buffers
global route       setup +0.03 ps, hold +5.6 ps, overflow 0
route              0 violations, 1 h 38 min (51 min alone in make signoff 6)
=================  ==========================================================

The slice's stages up to its route gave the figures of make signoff 6, as
they should from the same inputs at the same thread count.

Top: clock tree and global route
--------------------------------

The clock tree (``a95c326``) cloned 23 gates to 179 copies, moved 151 port
buffers to their pins and 66 far sinks to a nearer leaf (21 left), and walked
the 8 chains again in clock order (clock leaf changes along the chains from
6,838 to 1,740, hop wire from 30,978 to 37,466 um). Hold repair then added
1,080 buffers (3,713 in make signoff 6). Setup after the tree -3.64 ps, hold
+3.31 ps.

The first global route ended at setup -42.4 ps and hold -5.03 ps. Its setup
repair had reached +0.01 ps, and the hold repair's two buffers, legalized,
and the reroute of the touched nets took it to -42.4 ps on the paths from
``rst_n`` to the reset pins of ``u_slice_a2`` and ``u_slice_a0``, whose new
repair buffers had been timed on estimated wires. A fresh session on that
database read -68.2 ps. The route that had started from it was stopped after
15 minutes. Fix (``491be07``): after the last reroute, rounds of setup and
hold repair, each legalized and rerouted, until both are met (at most
three).

=================  ==========================================================
Round              Result (in the stage's session)
=================  ==========================================================
1                  setup -42.43 ps, hold -5.03 ps: 4 endpoints, 4 buffers,
                   9 cells resized, 2 pin swaps
2                  setup +0.14 ps, hold -6.00 ps
3                  hold repair inserts nothing (RSZ-0064)
fresh session      setup +0.1 ps, hold -2.8 ps at FF on one endpoint
=================  ==========================================================

The hold miss left is ``refill_data[106]`` into ``u_refill.tail_entry[106]``,
whose clock (a clone of the refill tail gate) arrives 58 ps after the mean
that the port's budget refers to; the path has 135.7 ps of setup room, and
the repair inserts no buffer on it. In a fresh session with the top's
hold uncertainty at the slice pins (-5.6 ps there), ``repair_timing -hold``
again inserted nothing; with ``-allow_setup_violations`` it inserted 2
buffers, met hold (+5.02 ps) and left setup at -27.5 ps. Its buffer
delays the shared net of ``place19150``, which also feeds a setup-critical
load, so the miss calls for a delay cell on the register's own pin
(``insert_buffer -load_pins``), which the flow does at global route only
through the opt-in routed repair (``flow/eco_hold.tcl``). Overflow 0.

Top: detailed route
-------------------

The route started from that database at 22:35 at 12 threads. Violations by
pass, with each pass's time::

    39765 (56 min)  13392 (88 min)  11816 (71 min)  2656  1344 (at 04:00)

The second pass took longer than the first while the slice's repair shared
the machine; the third and fourth ran alone beside one sign-off at 3
threads. In make signoff 4 the top routed in 10 passes and 1 h 42 min at
8 threads; since make signoff 5, whose slices took the largest outline
inside the top's goal of 141,400 um2, its passes take about an hour each
(5 h 11 min and 5 h 54 min in all in make signoffs 5 and 6), which puts a
full build with the top's sign-off past one working session. The cause was
not looked into in this build.

Slice sign-off
--------------

``signoff run signoff/ime_slice.toml -j 3`` on the slice of this build, in
the default folder, beside the top's route (run ime_slice signoff 7):
``SIGNOFF PASS ime_slice``, 28 checks passed (frozen, antenna, rebuilt,
levels, goals and faults not applicable); setup +5.614 ps at SS, hold
+7.188 ps at FF, 26.1 mW, core 13,242 um2, 16,484 timed endpoints, the same
figures as make signoff 6. The own floorplan check of the routed slice
(``make check-final-ime_slice``) ends ``CHECK PASS`` (utilization 53.8%,
setting 0.54).

Own checks on this build so far
-------------------------------

- ``make unit``: the seven unit tests pass (tb_merge, tb_result_queue,
  tb_refill, tb_registers, tb_ecc, tb_slice, and the top's smoke test).
- ``make fourstate``: ``FOURSTATE PASS`` (13 edges checked in reset, 100
  after, no unknown control output).
- ``make check-final-ime_slice``: ``CHECK PASS``.

Not run on this build, since they need the routed top: check-final of the
top, read latency on the routed netlists, scan, flat timing and the slice
budgets, hand-off.

Where the route's passes go
---------------------------

The third pass (71 minutes) ended with these violations by kind and layer
(the router's table, layers without any left out)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    245      0    253      0     18      0      6      0
    EOL                  0    783      0    234      0    280      0     33      0     12      0      0
    Metal Spacing       10    317      0   1391      0    384      0     65      0    115      0      3
    Recheck              7    271      0    174      0     20      0      1      0      0      0      0
    Short                0    875     47    339      8    386      8     41      0     32      1      1
    eolKeepOut           0   3171      0    767      0   1317      0    146      0     54      0      1

and this wire by layer: M2 175,367 um, M3 195,250, M4 280,802, M5 131,644,
M6 167,274, M7 19,804 (970,144 um in all). Nine tenths of the violations are
on M2 to M4, the end-of-line keep-out on M2 first, while M7 carries 2% of
the wire. The global route reserves the same 15% on every layer
(``grt_adjustment``), so it fills M2 to M4 as far as M7. The next build's
trial at global route: larger adjustments on M2 and M3 than above, so that
long nets rise to M6 and M7, judged by the guides' wire by layer and the
first pass's violations against this build's.

Trial anteater_ime grt 11 (``87d2f8a`` with ``grt_layer_adjustments`` of
M2 0.55, M3 0.45 and M4 0.30, on this build's clock-tree database, 3
threads, beside the route): the global route had not ended its first
routing after 50 minutes, where this build's took about 3, and twice
disabled the clock tree's non-default rule to reduce congestion (GRT-0273
on ``clknet_0_clk_regs`` and ``clknet_1_0_0_clk_regs``). It was stopped.
The low layers cannot give up that much capacity at this outline; a smaller
step (M2 alone, or 0.25 to 0.35) is the next trial, judged the same way.
