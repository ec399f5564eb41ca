.. ============================================================================
.. anteater_ime_eco_9.rst : repeaters on long wires of the top's setup paths
.. ============================================================================

anteater_ime eco 9 and eco 10
=============================

Two runs of the top's ECO stage on the routed top of make signoff 12 (build
inputs of ``41d1a15``; every stage up to the detailed route unchanged and not
run again), each in a copy of that build folder, after run anteater_ime
eco 8 (runs/anteater_ime_eco_8.rst). Both add a step to ``flow/eco_hold.tcl``
ahead of the delay cells: repeaters on long wires of setup paths.

The path
--------

In run anteater_ime signoff 12 the one setup miss was ``refill_valid`` into
``refill_ready_register`` (-9.3 ps at SS) and ``u_refill.tail_valid``
(-2.1 ps). The port's net reaches the band through three ``BUFx12f``
repeaters that the placement's repair set in the spine: ``input271`` at
(212.3, 0.5 um), ``wire19368`` at (211.2, 6.2 um) and ``wire19367`` at
(211.2, 66.7 um). The last drives the AND3x4 ``_64820_`` at
(175.3, 174.7 um) over a wire of about 144 um, mostly on M2 to M4 (M2 10,
M3 19, M4 11 and M5 1 segments). Sign-off read 122.6 ps for that wire and
the AND3x4 together. The repairs at the tree and global route time the wire
on an estimate; the ECO stage reads it from the routed extraction, where it
costs 66.0 ps from the driver's pin to the AND3x4's.

The step
--------

Every path within ``eco_setup_margin`` (5 ps) at SS is walked from its
startpoint. Where the wire from a driver to the path's next pin costs more
than ``eco_wire_delay_limit`` (40 ps), that pin gets a repeater
(``eco_repeater_cell``, ``BUFx12f_ASAP7_75t_SL``) halfway between the
driver's pin and the load's, and the legalization moves it to the nearest
free site. Its nets lose their wires and are routed with the delay cells'.

Run anteater_ime eco 9: every long wire
---------------------------------------

The step found two wires: 66.0 ps from ``wire19367`` to ``_64820_/A``, and
45.6 ps from ``place18969/Y`` (a ``BUFx4f`` with two loads) to
``_60731_/A2`` on the path from ``refill_data[34]``. The delay cells were
those of run anteater_ime eco 8 (60). The ECO route ended with 0 violations
in 17.6 min. The final report read setup -12.3 ps at SS, hold +10.1 ps at SS
and +8.0 ps at FF. The ``refill_valid`` paths were no longer among the worst
40 (all over +7.6 ps), but ``refill_data[34]`` into ``refill_code[34]``
missed by 12.3 ps: ``place18969`` still drove its other load's wire, and
the wire to the repeater (65.4 ps with the repeater's delay) and the new
stage (33.1 ps to the AO21) cost more than the 45.6 ps wire they replaced.
The run was not signed off.

Run anteater_ime eco 10: only loads alone on their net
------------------------------------------------------

The step now takes a wire only where the load is the net's only load
(commit ``3b2f376``; run anteater_ime eco 9 ran the step without that condition, from a working copy that was not committed). It found the ``refill_valid`` wire alone, and the
repeater ``eco_wire_022194`` was set at (193.9, 120.8 um), inside
``u_slice_a3``, and legalized to (193.9, 131.2 um) in the band. The delay
cells were again the 60 of eco 8. The ECO route ended with 0 violations
after 883, 71, 24, 4 and 4 in its first passes, in 16.7 min at 12 threads
(peak 20.6 GB). The final report read::

    setup WNS SS                        2.5 ps
    setup TNS SS                        0.0 ps
    hold WNS SS                        10.1 ps
    hold WNS FF                         8.0 ps
    slew, cap, fanout misses              0
    cells (taps included)             54821
    router DRC violations                 0

The worst setup path of the flow is ``refill_data[34]`` into
``refill_code[34]`` (+2.5 ps), unchanged in its cells.

Sign-off
--------

The top's sign-off on the layout of run anteater_ime eco 10 (run
anteater_ime signoff 13, ``signoff run signoff/anteater_ime.toml -j 14
--record``, 35 min) ended ``SIGNOFF PASS anteater_ime: 29 passed``, with the
row of the top's slack taken off the pending list. A first start of the same
run, with the row still listed, failed its slack check on that row alone
(``nothing fails under the pending row anteater_ime:slack``) and was
stopped. Slack, in ps:

.. table:: Top slack, run anteater_ime signoff 13

   ======  ======  ========  ========
   Mode    Corner  Setup     Hold
   ======  ======  ========  ========
   func    SS      +4.2      +10.1
   func    TT      +78.4     +11.8
   func    FF      +114.2    +8.0
   shift   SS      +1,629.2  +10.1
   shift   TT      +1,746.6  +11.8
   shift   FF      +1,814.1  +8.0
   ======  ======  ========  ========

The worst setup path is ``refill_data[34]`` into ``refill_code[34]``
(+4.2 ps). ``refill_valid`` into ``refill_ready_register`` reads +41.6 ps,
timed in OpenROAD on this sign-off's database, extraction and Liberty list
with ``runs/clock_arrival_2.tcl`` and ``report_checks``: the wire and the
AND3x4 now cost 48.1, 30.7 and 42.4 ps over the last ``BUFx12f``, the
repeater and the AND3x4, against 122.6 ps for the wire and AND3x4 before.
The slice's run is ime_slice signoff 12 (runs/anteater_ime_eco_8.rst); the
slice was not changed. DRC, LVS, routing, IR drop (1.04%), power
(235.3 mW, an estimate), clocks (port skew 31.9 ps, clock-pin slew 39.5 ps at
TT) and every other check pass.

The clock arrivals read with ``runs/clock_arrival_2.tcl`` on this sign-off's
inputs equal those of run clock arrival 2 at every corner to 0.1 ps, except
``u_slice_a2/clk`` at FF (271.2 against 271.1 ps). The registers' arrivals
in sign-off's timing logs are those of run anteater_ime signoff 12.

Own checks
----------

.. table:: Own checks of anteater_ime eco 10

   =================================  ================================================
   Check                              Outcome
   =================================  ================================================
   ``make check-final-ime_slice``     ``CHECK PASS``, 4 chains, longest 976
   ``make check-final-anteater_ime``  ``CHECK PASS``
   ``make read-latency``              ``PASS``, 5 cycles to engine A and 7 to engine
                                      B from every bank
   ``make pin-table``                 ``PASS``, 339 south pins in order
   ``make fourstate``                 ``FOURSTATE PASS``
   ``make scan``                      ``SCAN PASS`` at both levels
   ``make unit``                      eight of eight pass
   ``make handoff``                   ``READBACK PASS``
   ``make flat-timing``               ``FLAT PASS``; ``SLICE BUDGETS FAIL`` (run flat
                                      timing 8, below)
   =================================  ================================================

Flat timing 8 read, in ps::

    func SS   setup +4.2, hold +8.0
    func FF   setup +114.2, hold +7.1
    shift SS  setup +1,629.2, hold +8.0
    shift FF  setup +1,814.1, hold +7.1
    func SS   top into slices: setup +5.1, hold +84.5
    func SS   slices into top: setup +23.5, hold +8.0
    func FF   slices into top: hold +7.1

Setup and hold are met flat at both corners in both modes. The slice port
check finds 1,826 of 36,384 figures outside the specification's budgets
(worst ``u_slice_b2`` ``bank_rdata[93]`` at 675.2 ps against 533.3 ps at
SS), because the slices have not been built to budgets derived from flat
timing.

Release bars
------------

Both levels were judged again with the release bars, each into a folder of
its own (``signoff run signoff/ime_slice.toml --release -j 4 --out
build/signoff_release/ime_slice`` and the same for ``anteater_ime`` at
``-j 10``), on the same layouts. Both ended in SIGNOFF PASS:
``ime_slice: 28 passed`` and ``anteater_ime: 30 passed``, the record check
among them (15 of 15 figures against runs/signoff.csv). These runs make no
release: the slice port budgets still fail flat timing 8.
