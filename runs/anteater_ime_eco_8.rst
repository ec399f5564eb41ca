.. ============================================================================
.. anteater_ime_eco_8.rst : delay cells on the routed top's hold paths
.. ============================================================================

anteater_ime eco 8
==================

The top's ECO stage of commit ``fd70dbb`` on the routed top of make
signoff 12 (build inputs of ``41d1a15``; every stage up to the detailed route
was unchanged and was not run again), with the sign-off runs, flat timing and
own checks on the result. ``make eco-anteater_ime`` and ``make -j2 routed
abstract`` ran in the build folder of make signoff 12.

Cause of the hold misses
------------------------

Run anteater_ime signoff 11 missed hold on three endpoints:

- at FF, -3.5 ps from ``geometry_macroblocks[7]`` into
  ``u_sequencer.active_macroblocks[7]`` and -1.0 ps from
  ``inject_lockstep`` into ``inject_armed_lockstep``. Both are paths from
  an ``axi_clk`` register into a ``clk`` register, and both already held
  two hold buffers from the tree's repair. The ``axi_clk`` tree is balanced
  against ``clk`` at SS by a chain of seven ``HB4xp67`` delay cells and two
  ``BUFx4`` buffers after the port. The delay cells lose more of their delay
  at FF than the ``clk`` tree's buffers, so that the ``axi_clk`` registers'
  mean arrival lies 33.2 ps before that of the ``clk`` registers at SS and
  50.6 ps before it at FF (338.2 against 388.8 ps).
- at SS, -1.6 ps from ``u_slice_b0/lane_sum[60]`` into
  ``u_merge_b.capture_sum[60]``.

The tree and global-route repairs aim 10 ps over zero. The global route of
make signoff 12 ended at +10.1 ps of hold, and the detailed route at -3.5 ps
in the flow's own timing: routing took up to 13.6 ps from these paths. The
repair after routing was the threshold swaps alone, which slow a cell only
where its setup slack leaves 60 ps. Their third pass left 17 endpoints
within the 5 ps margin and found no cell to slow, so the misses reached
sign-off.

Mend
----

``flow/eco_hold.tcl`` now runs in the top's ECO stage after the swaps,
without a switch. Every hold path within ``eco_delay_margin`` (8 ps) at
either corner, in the functional SDC with ``scan_en`` free, gets an
``HB3xp67`` delay cell at the pin nearest its endpoint whose setup slack is
over 100 ps. The margin covers the 2.5 ps by which flat timing 6 read the
paths from the slices worse than the top's own timing. No slew or setup
repair runs: ahead of the incremental route it times every net on the
global route's estimate (runs anteater_ime eco 6 and eco 7,
runs/make_signoff_12.rst). That script is kept, outside the build, as
``flow/retired/eco_repair.tcl``. Only the new cells may move in the
legalization, and the new and split nets lose their wires. The detailed
route (``flow/eco_route.sh``) now runs at the route's 12 threads.

On the swapped database (setup -7.30 ps, hold -3.47 ps in the flow's view),
the first pass found 60 paths within the margin, each with a pin with setup
room, and set 60 delay cells: 33 at register pins (9 of them scan inputs)
and 27 further back on the path. The second pass found none. The flow's
estimate after the cells, with no wires on the new nets, was hold +8.01 ps
and setup -7.30 ps. The detailed route kept the other wires and ended with
0 violations after 772, 58 and 21 in its first three passes, in 17.5 min at
12 threads (peak 20.4 GB), in its first attempt.

The final report (``build/anteater_ime/reports/final_summary.txt``) read::

    setup WNS SS                       -7.3 ps
    hold WNS SS                        10.1 ps
    hold WNS FF                         8.0 ps
    slew, cap, fanout misses              0
    cells (taps included)             54820
    router DRC violations                 0

Sign-off
--------

The slice was not changed. Its sign-off ran again (run ime_slice signoff 12,
``signoff run signoff/ime_slice.toml -j 3 --record``, beside the route) and
ended ``SIGNOFF PASS ime_slice: 27 passed`` with the figures of run
ime_slice signoff 11: setup +7.4 ps, hold +8.0 ps, 26.1 mW.

The top's sign-off (run anteater_ime signoff 12, ``signoff run
signoff/anteater_ime.toml -j 14 --record``, 48 min) ended ``SIGNOFF OPEN
anteater_ime (not signed off): 28 passed; open: slack``. Slack, in ps:

.. table:: Top slack, run anteater_ime signoff 12

   ======  ======  ========  ================================================================
   Mode    Corner  Setup     Hold
   ======  ======  ========  ================================================================
   func    SS      -9.3      +10.1, ``u_slice_b0`` into ``u_merge_b.capture_sum[40]``
   func    TT      +69.4     +11.8
   func    FF      +110.7    +8.0, ``u_result_queue.entry_row[12]`` into ``res_data[12]``
   shift   SS      +1,629.2  +10.1
   shift   TT      +1,746.6  +11.8
   shift   FF      +1,814.1  +8.0
   ======  ======  ========  ================================================================

Hold is met at every corner in both modes. The one failing item is setup at
SS in the functional mode: ``refill_valid`` into ``refill_ready_register``
(-9.3 ps) and ``u_refill.tail_valid`` (-2.1 ps), with the cells and wires of
make signoff 12 (-9.9 ps there). Every other check passes, DRC among them
(1,918 s on 291 windows), with LVS, routing, bench (15 of 15), coverage,
mutants, equivalence, gate simulation, clocks, IR drop (1.04%) and power
(235.3 mW, an estimate).

Own checks
----------

.. table:: Own checks of anteater_ime eco 8

   =================================  ================================================
   Check                              Outcome
   =================================  ================================================
   ``make check-final-ime_slice``     ``CHECK PASS``
   ``make check-final-anteater_ime``  ``CHECK PASS``, 8 chains, longest 1,427
   ``make read-latency``              ``PASS``, every bank gives the same count
   ``make pin-table``                 ``PASS``, 339 south pins in order
   ``make fourstate``                 ``FOURSTATE PASS``
   ``make scan``                      ``SCAN PASS`` at both levels
   ``make unit``                      eight of eight pass
   ``make handoff``                   ``READBACK PASS``
   ``make flat-timing``               ``FLAT FAIL`` on setup alone and ``SLICE
                                      BUDGETS FAIL`` (run flat timing 7, below)
   =================================  ================================================

Flat timing 7 read, in ps::

    func SS   setup -9.3 (the top's refill_valid path), hold +8.0
    func FF   setup +110.7, hold +7.1
    shift SS  setup +1,629.2, hold +8.0
    shift FF  setup +1,814.1, hold +7.1
    func SS   top into slices: setup +5.1, hold +84.5
    func SS   slices into top: setup +23.6, hold +8.0
    func FF   slices into top: hold +7.1

Hold is met flat at both corners in both modes. The slice port check finds
1,827 of 36,384 figures outside the specification's budgets, against 1,831
in flat timing 6.

The clock arrivals were read again with ``runs/clock_arrival_2.tcl`` on this
sign-off's inputs, one session per corner: the mean arrivals of both clocks
and the arrival at every slice ``clk`` pin equal those of run clock
arrival 2 at every corner to 0.1 ps. The spread of the ``clk`` registers
(sign-off's timing logs) is unchanged at 76.8 ps at SS; the worst clock-pin
slew at TT is 39.5 ps, against 39.7 ps before.

Open after this run
-------------------

- Setup at SS on the two ``refill_valid`` endpoints, as listed before this
  run. Its wire from ``wire19367`` in the spine (211.2, 66.7 um) to the
  AND3x4 ``_64820_`` in the band (175.3, 174.7 um) runs about 144 um, most of
  it on M2 to M4.
- The ``axi_clk`` tree is balanced at SS only. Its registers arrive 17 ps
  earlier against ``clk`` at FF than at SS, which the crossing paths' hold
  buffers cover; this run leaves the tree as it is.
