.. ============================================================================
.. make_signoff_8.rst : the top routed with its clock nets on the default rule
.. ============================================================================

make signoff 8
==============

``make signoff`` at commit ``76c968f`` on make signoff 7's build folder. The
slice's stages and the top's stages up to its global route were up to date;
the top's global-route database is grt 10's with the stage's new last step
(the clock nets set to the default rule) applied in a session of its own,
which is what the stage writes from the same inputs at its pinned thread
count (run anteater_ime route 7). The top's detailed route started at 07:57
at 12 threads, beside diagnosis runs of 3 threads or fewer and one CI run
(17 minutes).

Top: detailed route
-------------------

Violations after each pass, and each pass's time, against make signoff 7's
route of the same global route with the tree builder's rule:

======  ==================  ==================
Pass    make signoff 7      this build
======  ==================  ==================
0       39,765 (56 min)     33,961 (21 min)
1       13,392 (88 min)     9,882 (20 min)
2       11,816 (71 min)     8,889 (18 min)
3       2,656               895 (15 min)
4       1,344 (at 04:00)    246 (4 min)
5 to 16 not reached         104, 39, 23, 18, 18, 12, 12, 1, 1, 1, 1, 0
======  ==================  ==================

The route ended with 0 violations after 17 passes and 1 h 34 min
(database written at 09:34), where make signoff 6's took 5 h 54 min at
8 threads and make signoff 7's had not ended after 7 h at 12. Its peak
memory was 20.1 GB.

Top: repair and final report
----------------------------

The threshold swaps on the routed database (281 cells: 63 drivers of slow
pins, 22 cells on hold paths, 196 for setup) took the flow's setup from
-65.3 to -62.8 ps at SS; hold +2.9 ps at FF, 59 slew, capacitance or fanout
misses, 0 router violations (final report). The worst paths run from
``rst_n`` (178 ps after the mean of the top's registers' clock) to the
enables of the refill gates' copies, whose clock arrives at 523.9 ps
against the registers' mean of 645.7 ps, with 70.7 ps of the gate's setup
time. That is issue class 6's reset path: the issue's registered reset
tree is the next step, an RTL change.

Sign-off
--------

- Slice: ``SIGNOFF PASS ime_slice``, 28 checks, setup +5.6 ps, hold +7.2 ps
  (run ime_slice signoff 8, the same figures as signoff 7).
- Top (run anteater_ime signoff 8): ``SIGNOFF FAIL anteater_ime``, 26
  passed; failed: clocks, record; open: slack, electrical. Slack fails on
  setup alone, -63.2 ps at SS on 29 of 23,803 endpoints (``rst_n`` to
  ``u_refill.u_head_gate.u_cell_clone_6/ENA``, 1.098 ns in all); hold
  passes (+2.9 ps at FF). Electrical fails on 58 slews at SS (worst
  453.9 ps at ``place16336/A``). Clocks failed only on its pending row,
  since nothing under it fails any more: the row is removed. Record failed
  because ``runs/signoff.csv`` held make signoff 6's figures; it now holds
  this run's. Drc (0 violations), lvs, routing, ir (1.04%), grid, power
  (235.2 mW, an estimate resting on the SRAMs' typical-only model), gatesim,
  equiv, bench (544 cycles), coverage, mutants, levels, goals and the
  constraint checks pass. The figures of record for the top are this
  run's: cell area 7,578.9 um2, wire 970,000 um, 47,876 timed endpoints.
- ``signoff run signoff/anteater_ime.toml --only clocks,record`` with its
  own folder, after both fixes: clocks passes (16 of 16 items); record
  cannot be judged without the other checks' figures (``the checks that ran
  gave no figure``), so it waits for the next whole run.

Own checks
----------

Run by ``make signoff`` after the two sign-off runs, on this build:

- ``make check-final-ime_slice`` and ``make check-final-anteater_ime``:
  ``CHECK PASS`` (every floorplan target of both routed levels).
- ``make read-latency``: 5 cycles from every bank to engine A and 7 to
  engine B, on the synthesized and on the routed netlists.
- ``make fourstate``: ``FOURSTATE PASS``.
- ``make scan``: ``SCAN PASS`` at both levels.
- ``make flat-timing`` (run flat timing 3, on sign-off's netlists and SPEF
  of this build): ``FLAT FAIL``. func SS setup -96.1 ps (TNS -1,245 ps),
  hold -8.8 ps from a slice into the top; func FF hold -0.1 ps; shift SS
  setup -634.8 ps and hold -8.8 ps; shift FF hold -0.1 ps. The slice
  budgets were derived from it (build/flat/slice_budgets.rst, not
  committed) but not taken into the slice, since the top is not repaired.
- Unit tests and hand-off were still running when this state was
  committed.

Not done in this build
----------------------

The delay cell at an endpoint's own pin for the global route's last hold
miss is written and was tried on this build's global-route database in a
session of its own (run anteater_ime grt 14: 2 cells, hold -5.60 to
+5.02 ps with the slices' hold uncertainty, setup +0.14 to -1.40 ps, so it
goes inside the repair rounds), but not committed, since it reruns the
top from its global route.
