.. ============================================================================
.. view_accuracy_1.rst : the slice's timing views against flat timing
.. ============================================================================

view accuracy 1
===============

Flat timing 4 (make signoff 9, sign-off's parasitics at each level) failed
where the top's own sign-off passed: at SS, setup from the top into
``u_slice_a0/lane_cur_data[17]`` read -22.5 ps flat, and hold from
``u_slice_b2/lane_sum[33]`` into ``u_merge_b.capture_sum[241]`` -12.0 ps. This
run finds how far the slice's Liberty views, by which the top is timed, stand
from the slice's own timing, and measures the views that replace them. All
sessions ran on make signoff 9's databases at 2 threads, with commit
``219f966`` for the old views and ``f096e06`` for the new.

Old views
---------

The same two paths, timed as the top's sign-off times them (its own
``sta.tcl`` set-up, its SPEF and the slice's ``6_final`` views):

- setup into ``u_slice_a0/lane_cur_data[17]``: +20.7 ps against -22.5 flat.
  The view's setup value is a scalar, -41.2 ps. Timed in the slice's own
  session, the path from the port costs 198.2 ps of data (two hold cells and
  the port buffer), 35.5 ps of library setup, and the capturing register is
  clocked 233.7 ps after the port: -0.0 ps at the port's slew of 71 ps in
  flat timing. Of the 41 ps between the two, 19 ps come from the slew (the
  view is written with no driver, so its data start at 0 ps of slew, and the
  first cell, an ``HB2xp67``, takes 80.5 ps at 71 ps). The rest, about
  20 ps, is what the capturing clock's late arrival stands after its early
  one (10% of 234 ps), so the view's value is consistent with a setup taken
  against the late clock, where setup meets the early one.
- hold from ``u_slice_b2/lane_sum[33]``: +12.5 ps against -12.0 flat. The
  view has one arc from the clock to each output, which the top reads for
  setup and hold alike and derates 5% each way. At 5 fF in the slice's own
  session the output arrives at 351.1 ps early and 407.3 ps late (369.6 and
  387.9 ps without derates), and the arc stands at 399.7 ps, so that the
  top's early copy, 5% under it, came 28 ps after the slice's own early
  arrival. ``write_timing_model`` gave the same arcs with and without the
  SDC's derates, and the flow's SPEF and sign-off's gave the same views.

New views
---------

``flow/timing_model.tcl`` now measures, in the slice's own session and with
the SDC's derates, each input's setup (late data and library setup less the
early capturing clock) and hold (late capturing clock and library hold less
the early data) against the clock at the slice's port, at input slews of 5,
20, 40, 80, 160 and 320 ps, and each output's early arrival without derates
and late arrival with them at 2.88 and 11.52 fF. ``flow/view_checks.py``
writes the checks as tables of the constrained pin's slew and moves each
output arc onto its early arrival (the table's shape kept, its slope scaled
to meet both loads). The top's early derate then gives the slice's own early
arrival, and the top's SDC derates the slices late by 1.11. The late arrival
is at most 1.1081 times the early one (``lane_sum[61]``, SS; 1.1042 at TT and
1.1006 at FF), and the script stops a view whose ratio exceeds the SDC's
figure. The clock pin is driven at the slew that the top's leaf buffers gave
it: 21.2 to 22.1 ps at SS, 15.2 to 16.0 at TT and 12.6 to 13.3 at FF, taken
as 22, 16 and 13 ps.

The top of make signoff 9 was timed again with the new views and the late
derate, as its sign-off does, at SS and FF:

.. table:: Boundary paths, top with each view against flat timing 4 (ps)

   ==============================  ========  =========  ========  ====================================================
   Worst path                      Old view  New view   Flat      Endpoint (new view)
   ==============================  ========  =========  ========  ====================================================
   SS setup, top into slices       +20.7     -20.9      -22.5     u_slice_a0/lane_cur_data[17]
   SS hold, top into slices        n/a       +63.0      +62.9     u_slice_b3/lane_word[59]
   SS setup, slices into top       n/a       +8.8       +25.2     lane_word_a[114]
   SS hold, slices into top        +12.5     -9.7       -12.0     u_merge_b.capture_sum[241]
   FF hold, top into slices        n/a       -0.7       -0.9      u_slice_b3/lane_word[33]
   FF hold, slices into top        n/a       -0.8       -2.0      u_merge_b.capture_sum[228]
   FF setup, top into slices       n/a       +375.8     +375.4    u_slice_a0/bank_wdata[58]
   ==============================  ========  =========  ========  ====================================================

"n/a" marks paths not reported with the old view. With the new views the
top reads every boundary class within 2.4 ps of flat timing, except setup
from the slices at SS, which it reads 16.4 ps pessimistic: one late derate
of 1.11 covers outputs whose late-to-early ratio lies between 1.072 and
1.108.

A check that fails
------------------

``flow/view_checks.py`` stopped, as it should, on three bad inputs: a check
table measured at one slew only ("a table needs two slews at least"), an SDC
whose ``slice_late_derate`` was 1.05 ("the late arrival is 1.1081 times the
early one, over the top's slice_late_derate of 1.05"), and an output table
without ``lane_sum[7]`` ("an arc in the view, but the output was not
measured").

Decision
--------

The top is rebuilt on the new views (make signoff 10), so that its own
repair sees the boundary paths as flat timing does. The hand-off Liberty of
the top is still written by ``write_timing_model`` alone and has the same
limits; it is listed as open.
