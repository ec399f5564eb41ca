.. ============================================================================
.. anteater_ime_eco_5.rst : the top's routed repair with an incremental route
.. ============================================================================

anteater_ime eco 5
==================

Trials on make signoff 5's routed top, in a trial checkout of ``cdde3de``
with the repair scripts of the commits named below, at 4 threads, beside
make signoff 6. None reached a routed database; both were stopped.

The broken route of make signoff 5
----------------------------------

In make signoff 5 the repair (``eco_hold.tcl``) placed 612 slew buffers and
53 delay cells, and its detailed route ended its first pass with 3,579,525
violations and stopped on ``checkConnectivity break, net mb_data[101]``.
The repair had extracted the database in the same session in which it wrote
it, and the extraction drops the router's min-area patches (as the swap
stage's comment records since run anteater_ime route 3). Every via of the
die then lacked its patch. Fix (commit ``f8139e4``): the repair reads the
routed database's own SPEF, which the threshold swaps leave valid.

Repair in the flow's view
-------------------------

On the swapped database (setup -4.86 ps, hold -1.85 ps in the flow's view):

====================================  ==========================================
Step                                  Result
====================================  ==========================================
slew repair, margin 10%               497 slew misses, 612 buffers in 494 nets
hold delay cells along the path       51 paths within 5 ps: 50 mended in the
(``31720e0``)                         first pass, 7 more in the second; one path
                                      has no pin with 100 ps of setup room
setup repair, sizing and buffering    7 endpoints; 2 cells resized, 3 pin swaps
after                                 setup +5.03 ps, hold +4.91 ps; 675 cells
                                      added or resized, 427 rewired
====================================  ==========================================

Without pin swaps the setup repair ended at -2.36 ps. A pin swap keeps the
cell's master, so the repair now compares every cell's master and the net on
each of its pins before and after, and routes again every net of a changed
cell under its old and new names.

Route
-----

- First trial (``f8139e4``'s repair): the route stopped about 8 minutes in
  with DRT-1231 at ``u_merge_a.cost[212]$_DFF_P_/SE`` (the scan enable net
  ``net17559``); ``eco_route.sh`` removed that net's wires and started
  again. The second attempt was stopped after 12 minutes, when the machine
  had 8 GB left beside make signoff 6's two routes (14.6 GB for this one).
- Second trial (``31720e0``'s repair): its first pass reached 40% after
  about 30 minutes with 18,251 violations, against 15,661 at 40% of make
  signoff 5's first route. The detailed route, in a session of its own,
  works through every region of the die as a first route does, whatever was
  touched; at the top that is 3 to 5 hours. It was stopped.

Decision
--------

The top's routed repair is the threshold swaps alone (``eco_swap.tcl``,
``eco_apply.tcl``), as in run anteater_ime signoff 6, and the slews and hold
that the swaps cannot mend are to be met before routing: the slice views'
input limit, port buffers at their pins, scan chains in clock order. The
repair with buffers, delay cells and sizing stays in the flow, run with
``TOP_ECO_ROUTE=1`` when a full route's time is worth it.
