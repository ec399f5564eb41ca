.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

==============================
Anteater-IME Design Review
==============================

1. Findings
===========

The plan was read by engineers who had no part in it, with only the
requirements and the plan, and each finding below comes with the case that
shows it. The fixes are part of the Anteater-IME Design Specification. The
table gives the failing case, its severity, the fix and the test or run that
covers it. Test names are the testbench's runs (``+test=NAME``).

.. table:: Review findings

   ====  ====================================================  ========  ======================================================  ==================================
   Id    Failing case                                          Severity  Fix                                                     Covered by
   ====  ====================================================  ========  ======================================================  ==================================
   R1    The DMA runs a full ring ahead and a macroblock is    high      A write into a committed column is held until the       run ``ring_ahead``
         late, so a write lands in a committed column and                commit clears. A commit clears when the last search
         the next search uses wrong pixels without a retry.              that uses the column ends.
   R2    The row-start write has no defined cycle, and a       high      Holding registers for macroblocks per row and the       run ``row_boundary``
         retry jumps onto stale commits.                                 next row's first column, loaded when a row completes.
                                                                         A flush clears every commit and starts the retry.
   R3    At N = 6 a sixth column lies outside the window       medium    N = 4 is built. N changes only if the first             first synthesis record in runs/
         rules.                                                          synthesis puts N = 6 nearer the planned slice size.
   R4    A synchronous reset leaves ready high in the first    medium    Every ready and valid output is gated by its reset at   runs ``reset_core`` and
         cycle of reset, and a gated register escapes reset.             the port. Reset is part of every clock-gate enable.     ``reset_axi``
   R5    A strobe on ``axi_clk`` acts twice on ``clk``, and    medium    A phase flag marks the ``clk`` cycle that ends on a     run ``ecc_single``
         half of the one-cycle events are lost.                          shared edge. Strobes act only in that cycle, and core
                                                                         status is held for the AXI domain.
   R6    ``refill_ready`` decodes ``refill_addr`` in the same  high      Two-entry input buffers, ready means an entry is free.  port timing at placement and in
         cycle and misses timing by 116 ps.                                                                                      the early sign-off run
   R7    One current register per lane leaves 4 cycles of      medium    A second current copy per lane, loaded during the       run ``workload``,
         the 570-cycle budget.                                           previous search, with its own bus.                      ``FIGURE mb_cycles``
   R8    The slice sizing gives 59 to 69% utilization as       medium    Utilization is counted as sign-off counts it, and the   floorplan check on the placed
         sign-off counts it.                                             slice is sized from synthesis plus 15%.                 slice
   R9    The top's own cell estimate of 16,000 is low.         medium    None to the limits. The first synthesis counts it.      first synthesis record in runs/
   R10   The north row has a 40 um plain channel.              medium    The spine is at most 12 um wide, and so is every gap.   floorplan check at placement
   R11   The pixel SRAM cannot stand upright with its pins     medium    Both SRAMs upright along the slice's outer side edge,   floorplan check of macro
         towards the band.                                               pins facing inward.                                     orientation at placement
   R12   A row change clears commits of columns already        high      A row's last search clears only its own five commits.   run ``row_boundary``
         written for the next row, and the search hangs.
   R13   A flush does not restore the row position, so a      high      The flush loads the first column and the count from     run ``flush_retry``
         retried row is searched in the wrong columns.                   the holding registers.
   R14   A flush is never accepted, or lets old refill beats   high      Idle means no search running and no result held.        run ``flush_retry``
         into the retried row.                                           After a flush, input beats are discarded until
                                                                         software writes resume.
   R15   The resets have no arrival time, so reset paths can   medium    Both resets get minimum and maximum arrival times in    early sign-off run (``sdc``,
         sign off unchecked.                                             the interface specification and the SDC.                ``constrained``)
   R16   AXI accepts a command while the core logic behind it  medium    The AXI address and write ready outputs are also low    run ``reset_core``
         is in reset, and the command is lost.                           while ``rst_n`` is asserted. A command whose strobe
                                                                         meets the reset returns SLVERR.
   R17   The top's IR-drop analysis has no power figure for    medium    The top's analysis takes each slice's power from the    not built yet: the top's power
         the eight slices.                                               routed slice under the sustained workload and fails     grid analysis comes with routing
                                                                         without it.
   ====  ====================================================  ========  ======================================================  ==================================
