.. ============================================================================
.. anteater_ime_signoff_1.rst : first full sign-off run of the top
.. ============================================================================

anteater_ime sign-off 1
=======================

The top went from its clock tree to GDS at commit ``27226bd``: clock tree
and global route (run anteater_ime grt 2), a detailed route stopped after
four iterations with 630 violations (run anteater_ime route 1), the
threshold-voltage repair, fill, extraction and the GDS merge with the
slices. The slices in it are those of slice sign-off 2 (views written from
the slice's routed database of commit ``f549a3b``), because the slice's own
repair with the new script ran beside it and had not finished. The top's
stages were built with make's ``-o`` on the slice's files, so that the
slice was not rebuilt under the top.

The repair stage found the routed top short of setup and swapped threshold
voltages only, because a repair that adds cells must route every wire
again::

    worst slack max -50.70
    tns max -2006.76
    eco_swap: 140 cells swapped, 0 changes of family undone
    worst slack max -50.71
    tns max -135.62

Its first attempt stopped in its own check, where vt_swap had traded a hold
cell ``HB2xp67_R`` for ``BUFx2_SL`` on the same footprint. Hold cells are now
left alone and any change of family is undone.

``signoff run signoff/anteater_ime.toml`` took 28 minutes 40 seconds::

    SIGNOFF FAIL anteater_ime (not signed off): 9 passed; failed: gatesim,
    equiv, rtl, structure, crossings, placement, grid, power, corners,
    constrained; open: macros, routing, ir, drc, lvs, parasitics, slack,
    clocks, electrical, levels, record

Seven of the failures were pending rows written before the top was routed
(placement, grid, equiv, corners, gatesim, power, rtl), which now pass and
were removed. The others are listed below with what was done.

.. table:: Top sign-off 1, checks that did not pass

   ============  =============================================================  ==========================
   Check         Finding                                                        Now
   ============  =============================================================  ==========================
   structure     17 constant outputs and 26 unread inputs                       listed under allow, with
                                                                                the interface
                                                                                specification's reasons
   crossings     32 crossings from ``scan_in`` to the slices' ``scan_in``       listed as scheme other,
                 pins in func                                                   func only
   constrained   a chain passes from a ``clk`` register to the SI pin of        pending: the stitcher must
                 ``s_axi_rdata[19]`` (``axi_clk``), unbounded in func           keep the clocks apart
   slack         func setup passes at SS, TT and FF; func hold -82.2 ps at      pending
                 SS on ``refill_data[0]``, an open net; shift output setup
                 -381.4 ps (``axi_rst_n`` to ``s_axi_bvalid``) and shift hold
                 -112.5 ps (``scan_in[32]`` to an SI pin)
   clocks        5 clock pins of the current buffer at 62.7 ps (limit 60, TT)   pending
   electrical    120 data pins over 320 ps at SS, worst 420.8 ps                pending
   routing, lvs  356 open nets, 42 shorts, 810 M2 corner spacings               pending: unfinished route
   drc           765 M2.S.6, 2 M2.S.2, 15 shapes missing from the GDS           pending: unfinished route
   parasitics    356 nets without parasitics                                    pending: unfinished route
   ir            3.08% on VDD, 2.38% on VSS (limit 1.5%), over the east slices  pending
   macros        the top was routed on the slice's global-route LEF             pending: route on final
                                                                                views
   levels        the slice's own run is OPEN                                    pending
   ============  =============================================================  ==========================

The shift-mode setup misses are paths from ``axi_rst_n`` through two gates
to the AXI valid and ready outputs. Shift gives every port half of the
10 ns period, so such a path through the top has no time at all. The
shift-mode hold misses start at ``scan_in`` ports, which the flow's SDC makes
false paths, so no stage repaired their hold. Holding the resets inactive in
shift, and giving the repair stages the scan ports' shift budgets, are the
fixes for the next pass. The clock-pin and data slews were not traced in
detail.

Slack rests on the SRAMs' typical-only view and on an unfinished route, so
every figure here is an estimate.

Second run
----------

With the allow and crossing entries and the pending rows updated, the second
full run, with the configuration of commit ``0fbdd73``, took 26 minutes
11 seconds and wrote the top's figures to ``runs/signoff.csv``
(``--record``)::

    SIGNOFF OPEN anteater_ime (not signed off): 18 passed; open: macros,
    routing, ir, drc, lvs, parasitics, slack, clocks, electrical,
    constrained, levels; not applicable: frozen, antenna, rebuilt, faults,
    record

.. table:: Top figures of the second run

   ======================  ====================================
   Figure                  Value
   ======================  ====================================
   power at TT             234.3 mW, each slice at 26.25 mW
   worst setup slack       -381.4 ps (shift, ``axi_rst_n``)
   worst hold slack        -112.5 ps (shift, ``scan_in[32]``)
   cell area of the top    7,643.1 um2
   core area               141,958 um2
   wire length             953,880 um
   timed endpoints         47,514, 80 excepted
   ======================  ====================================

A third full run on the same build, at commit ``84f2929``, compared the
figures with the record and took 29 minutes 18 seconds::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN anteater_ime (not signed off): 19 passed; open: macros,
    routing, ir, drc, lvs, parasitics, slack, clocks, electrical,
    constrained, levels; not applicable: frozen, antenna, rebuilt, faults
