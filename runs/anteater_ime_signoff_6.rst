.. ============================================================================
.. anteater_ime_signoff_6.rst : sign-off of make signoff 5's routed top
.. ============================================================================

anteater_ime signoff 6
======================

The top of make signoff 5 was routed to 0 violations, but its routed repair
(slew buffers, hold delay cells and an incremental route) failed
(runs/make_signoff_5.rst). To read the top at sign-off at all, this run took
that routed database through the threshold-voltage swaps alone
(``eco_swap.tcl`` and ``eco_apply.tcl``; the list of repair runs cut to those
two in a trial checkout of ``cdde3de``, not committed), then fill, GDS and
``signoff run``, at 4 threads. The slice is make signoff 5's, signed off.
It is the first sign-off of the top since make signoff 4, and the first on
the clock tree of runs/anteater_ime_cts_8.rst and the paired M8 straps.

Result
------

``SIGNOFF FAIL anteater_ime``: 22 checks passed; failed grid, levels,
record; open ir, slack, clocks, electrical.

============  ======================================================  ==========================
Check         Figure                                                  make signoff 4
============  ======================================================  ==========================
slack         setup -4.9 ps SS, 2 of 23,792 endpoints                 -43.3 ps, 31 endpoints
              (``u_slice_b0/bank_rdata[139]`` to ``lane_word_a[571]``)
              hold -1.85 ps FF, 4 endpoints (both modes)              -10.4 ps, 35 endpoints
electrical    550 pins over 320 ps at SS (321 TT, 288 FF),            36 at SS, worst 518.0 ps
              worst 1,292 ps at ``u_slice_b0/scan_in[0]``
clocks        8 clock pins over 60 ps at TT, worst 99.9 ps at         16, worst 159.2 ps
              ``lane_word_b[453]``
grid          2,476 supply pins of 1,238 clock cells on no net        passed
ir            not run: the same 1,238 cells have no supply            1.63% VDD, 1.72% VSS
levels        the pending row is stale (the slice is signed off)      failed
drc, lvs,     passed (drc on 291 of 1,452 windows)                    passed
routing,
mutants
power         234.5 mW, slices counted with 26.02 mW each             235.6 mW
============  ======================================================  ==========================

Causes and fixes
----------------

Slews at the slice pins. 456 of the 551 pins over the limit at SS are slice
inputs (``bank_wdata`` 231, ``lane_cur_data`` 188, ``scan_in`` 24), at
320 to 1,292 ps, median 373 ps. Only the final slice views carried the 320
ps input limit (``view_input_slew.py``); the top was placed and globally
routed on the placement and global-route views, which had none, so its
repair never saw these pins, and the swap-only repair after routing cannot
buffer. Fix: the placement and global-route views carry the limit too
(Makefile, the views' rules).

The other 95 pins are top cells at up to 382 ps, input buffers' inputs
(``input197/A`` 391.8 ps) and output buffers driving ports
(``output357/Y`` 402.3 ps). The routed repair on extracted wires
(``eco_hold.tcl``) is meant for these; in this run it did not run.

Clock slews. Each of the 8 pins belongs to a leaf whose other sinks sit
within 16 um of its buffer, while the tree builder's cluster kept one to
three sinks 40 to 72 um away: ``clkbuf_leaf_26_u_crossbar.engine_b_clk``
drove 15 registers around x = 308 to 336 um and ``lane_word_b[453]`` at
x = 258 um (99.9 ps). The positions are the same in ``5_cts.odb``, so the
clusters come from the tree builder, not from later legalisation. Fix
(``cts_anteater_ime.tcl``): a register further than 20 um from its leaf
buffer moves to the nearest leaf of the same tree whose input arrives within
10 ps at SS and that drives fewer than 20 registers. On make signoff 5's
tree this moved 69 sinks and left 16 without such a leaf; on the next
build's tree it moved 87 and left 30.

Grid. The clock tree stage holds every buffer that drives a clock net
(``set_dont_touch``, runs/anteater_ime_cts_8.rst), and ``global_connect``
skips a held cell, so the tree's buffers, inserted after the grid's
connection, never got their supplies. Fix: the clock tree stage runs
``global_connect`` before it holds the cells.

Hold. The 4 misses (1.85 ps at most) are paths whose endpoint has no setup
room: ``refill_code[23]`` has 17.2 ps of setup at SS from
``refill_data[23]`` and misses hold at FF from ``u_refill.tail_entry[23]``.
The routed repair put delay cells only at endpoints with 100 ps of setup
room. Fix (``eco_hold.tcl``): the delay cell goes on the nearest input pin
of the hold path, counted back from the endpoint, through which setup has
that room; on this database that chose ``_60810_/B``, the multiplexer input
from the tail entry, and found a pin for all 31 paths within the 5 ps
margin.

Setup. -4.9 ps on 2 endpoints of the crossbar, against -43.3 ps on 31 in
make signoff 4: the clock tree of cts 8 removed most of the crossbar's miss.
Not yet addressed.
