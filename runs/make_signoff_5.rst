.. ============================================================================
.. make_signoff_5.rst : fifth build, the slice signed off
.. ============================================================================

make signoff 5
==============

The build folder of make signoff 4 was kept. The new slice outline reran the
slice from its floorplan and the whole top. The stages ran in separate make
invocations so that the top's clock tree could be fixed while the slice was
routed: the slice to its GDS and views (from 05:09, flow of commit
``03ceeaf``, repair scripts of ``ec128c4``, final views of ``7d72870``), the
top to placement (``7f95ef3``), to global route (``ec128c4``, see run
anteater_ime cts 8) and to its detailed route.

Changes since make signoff 4:

- Slice outline 103.68 by 129.06 um of core, the largest at which the top
  stays inside its locked goal of 141,400 um2 (the top is 434.16 by
  325.62 um, 141,371 um2). Placement density 0.52 in place of 0.62.
- The repair stages read the SPEF for each corner. Read once without a
  corner, it left the FF corner with less wire capacitance than the file, so
  the slice's FF slews read 34 ps low (runs/extraction_correlation_1.rst).
- The extraction sets the cut layers' resistances before it runs. This
  changed nothing: the database already held them from the platform's
  setRC.tcl, and the extractor left every SPEF byte-identical with cuts at
  0 ohm too (same record). The cause given in commit ``03ceeaf`` was wrong.
- The top's M8 straps come in VSS and VDD pairs around each slice row's
  centre line (9.72 um pitch).
- The top's clock tree: clock gates under 200 registers cloned, the clock
  network held through repair, hold margin 5 ps with 10 ps more at the
  slices' clock pins (run anteater_ime cts 8).
- The ECO stages leave clock cells in their flavour. The top's repair after
  routing mends slews and adds hold delay cells, and routes their nets
  alone.
- The slice's final views carry the kit's 320 ps input slew limit.

ime_slice
---------

The cells now spread over the whole core: each 13 um band of the placed
core holds 498 to 528 um2 of cells, except the south one under the check
SRAM (383 um2).

.. table:: Slice stages

   ============================  ========================================
   Stage                         Result
   ============================  ========================================
   placement                     setup +21.6 ps
   clock tree and repair         setup +1.25 ps, hold +5.2 ps, 1,275 hold
                                 buffers
   global route                  overflow 0, setup +0.66 ps, hold
                                 +7.96 ps, 114 hold buffers
   detailed route                0 violations, 47 min at 7 threads
   routed, extracted             setup -9.2 ps, hold +6.1 ps
   repair, round 1               3 clock leaves split, 2 slew misses (1
                                 buffer), full route, setup +3.2 ps, hold
                                 +0.02 ps
   repair, round 2               75 delay cells, 1 cell resized, full
                                 route
   threshold swaps               1 driver of a slow pin, 9 cells on hold
                                 paths, 1 for setup
   final report                  setup +8.5 ps at SS, hold +7.7 ps at FF,
                                 no slew, cap or fanout miss, 42,837 cells,
                                 53.2% utilization
   ============================  ========================================

Sign-off of the slice (``signoff run signoff/ime_slice.toml``) first ended
``SIGNOFF FAIL``, 27 passed, only because the pending row for its slews had
nothing left under it. With the row removed it ended::

    SIGNOFF PASS ime_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

.. table:: Slice sign-off, make signoff 4 against make signoff 5

   ========================  ==================  ==================
   Figure                    make signoff 4      make signoff 5
   ========================  ==================  ==================
   verdict                   OPEN, 26 passed     PASS, 28 passed
   setup at SS               +5.2 ps             +8.2 ps
   hold at FF                +7.6 ps             +7.7 ps
   slews over 320 ps         22 at FF, 17 at TT  none
   worst clock slew          n/a                 47.5 ps
   static IR drop            0.38%               0.38% (2.6 mV)
   power                     26.3 mW             26.0 mW
   core area                 13,130.6 um2        13,380.9 um2
   utilization (own check)   54.8%               53.2%
   ========================  ==================  ==================

Power and IR drop rest on the SRAMs' Liberty, so they are estimates. The
floorplan check of the routed slice passes every item but one: its
utilization setting is 0.538, against the specification's 0.54 (pending
``slice_utilization``).

anteater_ime
------------

The top was placed on the new slice's placement views (setup +3.6 ps,
434.16 by 325.62 um), and its clock tree and global route are recorded in
run anteater_ime cts 8 (setup +0.25 ps, hold +4.7 ps, no overflow at global
route). Its detailed route ended with 0 violations, but only after 24
iterations and 5 h 11 min at 8 threads (peak 20.2 GB), against 10
iterations and 1 h 42 min in make signoff 4. The count fell as in make
signoff 4 for three iterations and then slowly::

    36622 11124 9468 1198 457 286 253 167 146 119 50 16 7 7 1 1 1 2 2 2 2 1 1 0

The route shared the machine with the slice's repair and sign-off for its
first half, which slowed it, but the tail of single violations is the
router's. Its cause was not looked into in this session.

On the routed, extracted top the repair's first session read setup
-70.3 ps and hold -7.5 ps (make signoff 4: -97.8 ps and -20.9 ps), and
swapped 462 drivers of slow pins to SLVT and slowed 208 cells on hold paths.
``flow/eco_hold.tcl`` then found 497 slew misses on the extracted wires and
inserted 612 buffers on 494 nets, and added 53 hold delay cells (670 cells
added or resized in all). The incremental route of ``flow/eco_route.sh``
failed in its first attempt::

    INSTTERM: (INST/CELL/TERM/NET) u_slice_b3 ime_slice scan_out[3] net465
    Error: checkConnectivity break, net mb_data[101]
    eco_route: attempt 1 stopped with status 139

The router found a net broken after the repair and then crashed, as the
slice's repair did in run ime_slice eco 1. Which wires the repair's buffers
left in place on ``mb_data[101]`` was not traced. The driver script stops on
any failure other than DRT-1231, as it should, so the top has no final
database, GDS or sign-off from this build. The IR feed of
paired M8 straps, the clock tree's effect on the crossbar path and the
hold ECO are therefore not yet judged by sign-off.

Not run in this build
---------------------

The top's repair to GDS, its sign-off, flat timing on this build, the
rederivation of the slice budgets, ``make handoff`` on this build, and a
clean-checkout ``make signoff``. The committed flow has moved on to the next
build (slice at 0.54), so the next ``make signoff`` rebuilds both levels.
