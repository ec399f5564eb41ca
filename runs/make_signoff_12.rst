.. ============================================================================
.. make_signoff_12.rst : both levels rebuilt with the error-reporting mend
.. ============================================================================

make signoff 12
===============

``make -j2 routed abstract`` from an empty build folder at commit
``41d1a15``, started at 12:41, with the same build inputs as make signoff 11
(the later commits change documents only). It carries the error-reporting
mend of the top's core registers (``95055dd``) and the refill constraints of
``ff976bc``, ``6a0ed57`` and ``0d9a8b8``. Every stage that make signoff 11
reached gave the same figures again at the same thread counts.

Slice
-----

.. table:: Slice stages

   ==================  ==========  =========  ========================================
   Stage               Setup ps    Hold ps    Notes
   ==================  ==========  =========  ========================================
   placement           +30.0       n/a        6,811 um2 of cells and macros
   tree                +2.7        +4.7       7,102 um2
   global route        +0.0        +5.6       no overflow
   detailed route      -27.3       +1.5       0 violations, 47 min at 7 threads
   repair and reroute  +2.3        -4.6       88 cells, 41 hold buffers, 41,369 nets
                                              routed again
   delay cells         n/a         +8.1       21 delay cells, second reroute
   threshold swaps     +7.4        +8.0       6 cells
   ==================  ==========  =========  ========================================

The slice's sign-off (run ime_slice signoff 11, ``signoff run
signoff/ime_slice.toml -j 5 --record``) ends ``SIGNOFF PASS ime_slice: 27
passed``, with setup +7.4 ps at SS, hold +8.0 ps, 26.1 mW and an IR drop of
0.38% (estimates, on the SRAMs' typical-only views). ``make
check-final-ime_slice`` passes (4 chains, longest 976).

Top
---

Placement ended at +2.55 ps with 114,527 um2 of cells and macros. The tree
ended at +11.10 ps setup and +8.77 ps hold after 1,264 hold buffers, and the
global route with no overflow at +9.93 ps and +10.09 ps (50,396 cells). The
detailed route ended with 0 violations after 18 passes in 52 min at 12
threads (peak 20.5 GB); its first passes left 33,647, 8,834, 7,537, 609 and
35 violations. The routed top, repaired by threshold swaps alone (31 cells
for setup, 37 slowed for hold, 69 swaps in all), read::

    setup WNS SS                       -7.3 ps
    hold WNS SS                        -1.6 ps
    hold WNS FF                        -3.5 ps

The top's sign-off on this layout (run anteater_ime signoff 11,
``signoff run signoff/anteater_ime.toml -j 6 --record``) fails only on
slack::

    OPEN  slack        25 of 30 items passed, 511 s
      fail setup/func/SS: -0.009948 ns, refill_valid to refill_ready_register$_SDFF_PP1_/D;
        2 of 23825 endpoints miss
      fail hold/func/SS: -0.001621 ns, u_slice_b0/lane_sum[60] to u_merge_b.capture_sum[60]$_DFF_P_/D
      fail hold/func/FF: -0.003466 ns, geometry_macroblocks[7]$_SDFFE_PN0P_/QN to
        u_sequencer.active_macroblocks[7]$_DFFE_PP_/D; 2 of 23865 endpoints miss

Every other check passes: the bench (15 of 15 runs, with ``error_clear``
and ``reset_inject``), coverage, mutants (five survivors, Mutants 4),
equivalence and the RTL comparison on the changed RTL and netlist, gate
simulation (22 of 22), LVS, routing, the grid, power, IR drop, clocks,
electrical limits and the constraint checks. DRC is given below.

The refill path of make signoff 10 is met: ``refill_data`` into
``refill_code`` has +4.4 ps or more in the flow's final timing. The paths
that now miss start at ``refill_valid``: its net runs from the port buffer
through two wire buffers into an AND3x4 whose input wire costs about 110 ps,
and ``refill_ready_register``, ``u_refill.tail_valid`` and
``u_refill.head_valid`` are clocked 70 ps before the port budgets' reference
register (622.9 against 692.8 ps at SS). The 30 ps of uncertainty that
``0d9a8b8`` gives the refill entry registers at the tree does not cover
these three.

Top ECO route, first attempt (run anteater_ime eco 6)
-----------------------------------------------------

``flow/eco_hold.tcl`` with ``TOP_ECO_ROUTE=1``, on a copy of the build
folder: 18 delay cells and 22 cells added or resized, with setup +5.26 ps
and hold +5.02 ps on the first route's wires, then a detailed route of the
whole top (1,182, 146, 109 and 18 violations in its first passes, 0 at the
end, about 35 minutes at 8 threads). Hold was met, but setup got worse::

    setup WNS SS                      -23.0 ps
    setup TNS SS                      -47.5 ps
    hold WNS SS                         8.5 ps
    hold WNS FF                         4.9 ps
    slew, cap, fanout misses              4

The worst path is the same ``refill_valid`` path with the same cells: its
wire into the AND3x4 costs 13.5 ps more than after the first route.

Top ECO route, second attempt (run anteater_ime eco 7)
------------------------------------------------------

The same stage with 30 ps of setup margin for the repair ahead of the route
(``ab2f02a``): 18 delay cells and 210 cells added or resized, setup
+30.05 ps and hold +5.02 ps before the route, which left 4,585 violations in
its first pass and 0 at the end. The final report read::

    setup WNS SS                      -23.4 ps
    setup TNS SS                      -47.2 ps
    hold WNS SS                         8.4 ps
    hold WNS FF                         5.0 ps
    slew, cap, fanout misses              4

The ``refill_valid`` path kept every cell and missed by the same amount.
After the incremental global route the repair times every net on the global
route's estimate, not on the SPEF of the first route, so it saw the long net
into the AND3x4 at far less than the 110 ps that its detailed route costs,
and left it alone. The margin was taken out again (``b9f9555``), and the
flow's default stays the threshold swaps alone, whose layout run
anteater_ime signoff 11 judged. No sign-off run was made on either ECO
layout. Both need a fix ahead of routing: the three ``refill_valid``
registers are clocked 70 ps early and need the refill entry registers'
extra uncertainty at the tree and global route, and the net needs a buffer
near the AND3x4.

Own checks
----------

All on the layout that run anteater_ime signoff 11 judged, with the slice
of run ime_slice signoff 11:

.. table:: Own checks of make signoff 12

   =================================  ================================================
   Check                              Outcome
   =================================  ================================================
   ``make check-final-ime_slice``     ``CHECK PASS``, 4 chains, longest 976
   ``make check-final-anteater_ime``  ``CHECK PASS``, longest chain 1,427
   ``make read-latency``              ``PASS``, 5 cycles to engine A and 7 to engine
                                      B from every bank
   ``make fourstate``                 ``FOURSTATE PASS``
   ``make scan``                      ``SCAN PASS`` at both levels
   ``make unit``                      eight of eight pass
   ``make pin-table``                 ``PASS``, 339 south pins in order
   ``make handoff``                   ``READBACK PASS``
   ``make flat-timing``               ``FLAT FAIL`` and ``SLICE BUDGETS FAIL`` (run
                                      flat timing 6, below)
   =================================  ================================================

Flat timing 6 read, in ps::

    func SS   setup -9.9 (the top's refill_valid path), hold -4.1
    func FF   setup +110.7, hold -3.5
    shift SS  setup +1,629.2, hold -4.1
    func SS   top into slices: setup +5.1, hold +84.5
    func SS   slices into top: setup +22.9, hold -4.1

The hold miss at SS is ``u_slice_b0/lane_sum[60]`` into
``u_merge_b.capture_sum[60]``, which sign-off reads at -1.6 ps through the
slice's timing view, and the miss at FF is the top's own. The slice port
check finds 1,831 of 36,384 figures outside the specification's budgets of
60% of the period (worst ``bank_rdata[93]`` at 675.2 ps against 533.3 ps),
because the slices have not been built to budgets derived from flat timing.
