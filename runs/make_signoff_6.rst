.. ============================================================================
.. make_signoff_6.rst : both levels rebuilt at the specification's 0.54
.. ============================================================================

make signoff 6
==============

Both levels rebuilt from the floorplan. The slice was built by the flow of
commit ``4f70186`` and later (its stages are the same up to ``471df46``);
the top's clock tree, global route and route by ``ccf6bf0``, its repair
after routing, GDS and sign-off by ``471df46`` (branch ``build6``, merged).
Slice stages ran at 7 threads, the top's at 8, side by side, with trials at
4 threads beside them for part of the time.

New in this build, against make signoff 5:

- slice at the specification's 0.54 (growth 11.8%);
- every slice view carries the 320 ps input slew limit, the placement and
  global-route views too (run anteater_ime signoff 6);
- the top's clock tree: the tree's cells tied to the supplies before they
  are held; registers more than 20 um from their leaf buffer moved to a
  nearer leaf of the same tree (87 moved, 30 with no such leaf);
- the top's routed repair: threshold swaps only (run anteater_ime eco 5).

Slice
-----

=================  ==========================================================
Stage              Result
=================  ==========================================================
placement          setup +30.0 ps (ideal clocks), 6,811 um2 of cells, 51%
clock tree         setup +2.7 ps, hold +4.7 ps, 1,958 hold buffers
global route       setup +0.03 ps, hold +5.6 ps, overflow 0
route              0 violations, 51 min
repair             two full reroutes and swaps
final              setup +5.6 ps SS, hold +7.2 ps FF, no slew, cap or fanout
                   miss, 42,878 cells (taps included), core 13,241.6 um2,
                   53.8% utilization, SLVT 0.3%
sign-off           ``SIGNOFF PASS ime_slice``, 27 checks (record in its
                   tolerance); setup +5.614 ps, hold +7.188 ps, 26.1 mW,
                   IR drop 0.38% (VSS, 2.65 mV), drc on 36 of 143 windows
=================  ==========================================================

The sign-off ran early, out of the build's own order, into a folder of its
own, and again into the default folder (``SIGNOFF PASS``, 27 checks) while
the top was still routing, so that the top's ``levels`` check reads this
build's slice. The rest of the build follows ``make signoff``'s order
without a third slice run.

Top
---

=================  ==========================================================
Stage              Result
=================  ==========================================================
placement          setup +1.8 ps (ideal clocks)
clock tree         23 gates cloned to 236 copies; setup repair began at
                   -354.3 ps on clock-gate enables and ended at -9.6 ps;
                   3,713 hold buffers, 2,854 of them on scan inputs
global route       setup -2.6 ps, hold -2.4 ps (470 endpoints left within
                   the margin), overflow 0
route              0 violations after 5 h 54 min (78 after the seventh
                   pass; two later passes each held for 45 to 55 minutes by
                   one worker); setup -104.3 ps, hold -3.56 ps before repair
repair             threshold swaps: 97 drivers of slow pins to SLVT (2
                   left), 169 cells slowed for hold; setup -11.2 ps, hold
                   -3.6 ps in the flow's view
final              88 slew, cap or fanout misses, 56,372 cells (taps
                   included), core 139,152.7 um2, 83.0%, SLVT 0.8%
=================  ==========================================================

Top sign-off (``signoff run signoff/anteater_ime.toml`` on ``471df46``):
``SIGNOFF FAIL anteater_ime``, 24 passed; failed ir (only its stale pending
row, now removed) and record (setup figure moved from the recorded -43.3
ps); open slack, clocks, electrical.

============  ==========================================================
Check         Result
============  ==========================================================
ir            passed: 0.96% on VDD, 1.04% on VSS (1.63% and 1.72% in make
              signoff 4); the M8 straps paired over each slice row's centre
              line carry the slices' current. With the slice's 0.38%, both
              levels together stay under 2% on each rail.
grid          passed
slack         setup -11.8 ps at SS on 2 endpoints (``refill_data[93]`` to
              ``refill_code[93]``); hold -3.56 ps at FF on 5
              (``lane_word_a[86]`` into ``u_slice_a0/lane_word[86]``)
electrical    88 pins over 320 ps at SS, worst 573.4 ps at ``_55913_/B1``
              (550 in run anteater_ime signoff 6)
clocks        3 clock pins over 60 ps at TT, worst 70.5 ps (8 up to 99.9)
passed        placement, size, design, structure, crossings, macros, equiv,
              bench, coverage, parasitics, corners, gatesim, power, rtl,
              exceptions, constrained, sdc, routing, lvs, mutants (4
              survivors, as before), drc (291 of 1,452 windows), levels
============  ==========================================================

The pending row of ``ir`` is removed, since nothing fails under it.
