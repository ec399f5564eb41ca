.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

==============================
Anteater-IME Design Review
==============================

1. Findings
===========

The implementation plan was reviewed before any design work began. The review
was made in three independent reads, each given only the requirements and the
plan, and each searched the whole design for one kind of failure: ordinary
operation, limits, errors and mode changes, and the budgets. A fault was
reported only with a case worked through the plan that shows it. The review
found 17 faults, 6 of high and 11 of medium severity, and the plan was changed
as each fix below says. The top's reset register, added after RTL freeze, was
reviewed by one further independent read given the requirements and the
change, which found one fault of medium severity (R18). The fixes are part of
the Anteater-IME Design Specification.

The table gives the failing case, its severity, the fix and the test or run
that covers it. Test names are the testbench's runs (``+test=NAME``).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The DMA runs a full ring ahead and a macroblock is late, so a write lands in a committed column and the next search uses wrong pixels without a retry.
     - high
     - A write into a committed column is held until the commit clears. A commit clears when the last search that uses the column ends.
     - run ``ring``
   * - R2
     - The row-start write has no defined cycle, and a retry jumps onto stale commits.
     - high
     - Holding registers for macroblocks per row and the next row's first column, loaded when a row completes. A flush clears every commit and starts the retry.
     - run ``rows``
   * - R3
     - At N = 6 a sixth column lies outside the window rules.
     - medium
     - N = 4 is built. N changes only if the first synthesis puts N = 6 nearer the planned slice size.
     - first synthesis record in runs/
   * - R4
     - A synchronous reset leaves ready high in the first cycle of reset, and a gated register escapes reset.
     - medium
     - Every ready and valid output is gated by its reset at the port. Reset is part of every clock-gate enable.
     - runs ``reset_core`` and ``reset_axi``
   * - R5
     - A strobe on ``axi_clk`` acts twice on ``clk``, and half of the one-cycle events are lost.
     - medium
     - A phase flag marks the ``clk`` cycle that ends on a shared edge. Strobes act only in that cycle, and core status is held for the AXI domain.
     - run ``ecc_single``
   * - R6
     - ``refill_ready`` decodes ``refill_addr`` in the same cycle and misses timing by 116 ps.
     - high
     - Two-entry input buffers, ready means an entry is free.
     - port timing at placement and in the early sign-off run
   * - R7
     - One current register per lane leaves 4 cycles of the 570-cycle budget.
     - medium
     - A second current copy per lane, loaded during the previous search, with its own bus.
     - run ``workload``, ``FIGURE mb_cycles``
   * - R8
     - The slice sizing gives 59 to 69% utilization as sign-off counts it.
     - medium
     - Utilization is counted as sign-off counts it, and the slice is sized from synthesis plus 15%.
     - floorplan check on the placed slice
   * - R9
     - The top's own cell estimate of 16,000 is low.
     - medium
     - None to the limits. The first synthesis counts it.
     - first synthesis record in runs/
   * - R10
     - The north row has a 40 um plain channel.
     - medium
     - The spine is at most 12 um wide, and so is every gap.
     - floorplan check at placement
   * - R11
     - The pixel SRAM cannot stand upright with its pins towards the band.
     - medium
     - Both SRAMs upright along the slice's outer side edge, pins facing inward.
     - floorplan check of macro orientation at placement
   * - R12
     - A row change clears commits of columns already written for the next row, and the search hangs.
     - high
     - A row's last search clears only its own five commits.
     - run ``rows``
   * - R13
     - A flush does not restore the row position, so a retried row is searched in the wrong columns.
     - high
     - The flush loads the first column and the count from the holding registers.
     - run ``rows``
   * - R14
     - A flush is never accepted, or lets old refill beats into the retried row.
     - high
     - Idle means no search running and no result held. After a flush, input beats are discarded until software writes resume.
     - runs ``rows`` and ``ecc_double``
   * - R15
     - The resets have no arrival time, so reset paths can sign off unchecked.
     - medium
     - Both resets get minimum and maximum arrival times in the interface specification and the SDC.
     - early sign-off run (``sdc``, ``constrained``)
   * - R16
     - AXI accepts a command while the core logic behind it is in reset, and the command is lost.
     - medium
     - The AXI ready outputs are also low from the first ``axi_clk`` edge that samples ``rst_n`` low. A command whose strobe meets the reset returns SLVERR.
     - run ``reset_core``
   * - R17
     - The top's IR-drop analysis has no power figure for the eight slices.
     - medium
     - The top's analysis takes each slice's power from the routed slice under the sustained workload and fails without it.
     - sign-off ``ir`` of the top, which counts each slice copy with the power of the slice's own run (26.3 mW in make signoff 4)
   * - R18
     - A write to ``INJECT`` or ``COMMAND`` is accepted, and a core reset ends in the ``clk`` cycle that starts on the shared edge before its strobe. The core units take the strobe in reset and drop it, but the AXI domain samples ``rst_n`` high and answers OKAY.
     - medium
     - The write response samples the top's reset register, which is the reset that the core units see at the edge where they take the strobe.
     - run ``reset_short``, its last two short resets, after a write of ``INJECT`` (SLVERR) and of ``COMMAND`` (OKAY), and the register unit test
