.. ============================================================================
.. anteater_ime_route_7.rst : where the top's detailed route spends its time
.. ============================================================================

anteater_ime route 7
====================

Diagnosis of the top's detailed route, whose passes have taken about an
hour each since make signoff 5 (39,765 / 13,392 / 11,816 / 2,656 / 1,344
violations after 5 h 30 min in make signoff 7), against 10 passes in
1 h 45 min in make signoffs 3 and 4 with about the same violations after
each of the first three passes (38,037 / 11,588 / 9,565 in make signoff 3).
Every figure below is from make signoff 7's top (commit ``491be07``, global
route of run anteater_ime grt 10) unless a trial is named. Scripts of the
diagnosis are not part of the flow.

First pass, located
-------------------

The first pass alone, from the global-route database, at 12 threads with
nothing beside it: 39,765 violations in 48 min (the same count as in make
signoff 7's route, as it should be at the same thread count). The router's
report places them (8 um bins, x along the band, 0 at the west edge; the
band spans y 130 to 194 um)::

    region of the band       violations   share
    x < 100 um                    1,353    3.9%
    x 100 to 240 um              26,930   76.8%
    x >= 240 um                   6,779   19.3%

The worst 8 um bin (x 152, y 152) holds 1,005. Three quarters of the
violations lie in a third of the band's length: merge A, the crossbar and
the current buffer, west of the spine. M2 end-of-line keep-out (6,907),
M2 shorts (4,659) and M3 spacing (2,954) lead.

Global route, located
---------------------

The global route's guides give the same picture. Per 8 um bin, wire over
the layer's tracks (no allowance for the grid):

======  ======================  =========================================
Layer   Worst bin               Band, x 100 to 240 um
======  ======================  =========================================
M2      0.72 (x 144, y 144)     0.6 to 0.7 over most bins
M3      0.78 (x 136, y 144)     0.6 to 0.75
M4      0.83 (x 224, y 136)     0.7 to 0.8 on the rows beside the slices
M5      0.66 (x 136, y 144)     0.5 to 0.65
M6      0.72 (x 224, y 144)     0.6 to 0.7
M7      0.30 (x 152, y 152)     under 0.3
======  ======================  =========================================

49.0% of the guides' wire (M2 to M7, runs longer than one global-route
cell) lies in that third of the band. Cells there stand at 30 to 50% of
the area in 8 um bins, and at 69% around the current buffer by the spine
(x 224, y 144), while the band's first 90 um from the west edge holds
almost no cells: the placement density of 0.45 lets the cells gather
around the slices that they serve where the band's average is 24% (7,579
um2 of cells and 190 um2 of taps on 32,696 um2 outside the slices).

Trials
------

Each at global route or placement, in trial checkouts of ``3bbadfc`` with
the change named, judged by the guides' share and worst bins and, for a
candidate, by the router's first pass. Runs: anteater_ime grt 12 (the two
layer adjustments), place 7 (density 0.35), place 8 (0.30), grt 13 (0.35
through its clock tree to the global route, below). The first pass above
is run anteater_ime route 7, the one below route 8.

========================  =====================================  ==========================================
Trial                     Change                                 Result
========================  =====================================  ==========================================
layer adjustment          M2 0.35, M3 0.30 (0.15 elsewhere),     after 50 min still in the global route's
                          on the clock-tree database             extra passes: each round that ends with
                                                                 overflow disables one clock net's
                                                                 non-default rule and starts again
                                                                 (GRT-0273, four times); stopped
uniform adjustment        0.30 on M2 to M7                       the same; stopped after 25 min
placement density 0.35    placement only, probe global route     setup +5.46 ps at placement (+5.02 at
                          without the clock tree                 0.45); share of the wire in x 100 to
                                                                 240 um 43.6% (48.2% at 0.45, same probe);
                                                                 worst bins M2 0.65 (0.71), M3 0.69
                                                                 (0.75), M5 0.56 (0.70), M4 0.77 (0.78)
placement density 0.30    placement only, probe global route     setup -7.80 ps at placement (merge A's
                          without the clock tree                 group keys); share 41.5%, worst bins M2
                                                                 0.66, M3 0.72, M4 0.77, M5 0.52: no
                                                                 better than 0.35 at the worst bins, with
                                                                 more wire (1,088,856 um against
                                                                 1,045,337) and setup lost; dropped
cell padding, one site    density 0.35 and one free site each    placement +3.67 ps, no two cells closer
                          side at every legalization             than two sites (13,052 pairs at make
                                                                 signoff 7); the global route's hold
                                                                 repair inserted no buffer, leaving -9.9
                                                                 ps (RSZ-0064), and the reroute after it
                                                                 ended in GRT-0116 (congestion), which
                                                                 the same stage without padding did not;
                                                                 dropped
========================  =====================================  ==========================================

Clock nets' non-default rule
----------------------------

The tree builder gives the nets at the root of each tree a rule of double
spacing of its own accord (``CTS_NDR_0`` to ``CTS_NDR_213``, 442 nets, about
28,000 um of the guides' wire). The flow never asked for it. Make signoff 5,
whose route was the first to take an hour a pass, was also the first with
the top's clock gates cloned per register cluster (``7f95ef3``), which made
a tree, and a rule, of every copy. The same first pass from the same global
route with every rule taken off (``$net setNonDefaultRule NULL``), at 7
threads beside the trials above:

======================  ===================  ===================
Figure                  with the rule        default rule
======================  ===================  ===================
threads                 12                   7
violations              39,765               33,961
elapsed                 48 min               38 min 53 s
processor time          8 h 09 min 42 s      4 h 16 min 27 s
violations at 40%       16,394 (12 min)      14,297 (13 min 30 s)
violations at 80%       27,414 (29 min)      23,154 (26 min 40 s)
======================  ===================  ===================

Half the processor time and 15% fewer violations for the same pass. The
global-route stage now sets the clock nets to the default rule as its last
step (``flow/grt_close_anteater_ime.tcl``, commit ``76c968f``), and the
nets keep their global-route guides.

Decision
--------

Make signoff 8 routes the top from grt 10 with the clock nets on the
default rule. The stage was not run again for it: its database is grt 10's
with the new last step applied in a session of its own, which is what the
stage writes at its pinned thread count from the same inputs. The density
and layer-adjustment trials are not taken: 0.35 lost 74 ps of setup by the
global route's first repair round (-69.2 ps against make signoff 7's
-42.4 ps, -36.2 ps after the second) with a hold miss of -45.0 ps on
``u_refill.tail_entry[113]`` that the hold repair could not mend (its
clock tree's hold repair inserted 5 buffers where make signoff 7's inserted
1,080, and stopped with RSZ-0064), and the layer adjustments do not finish
their global route. Why the hold repair gives up on the spread placement
was not found; that trial was stopped in its third round.
