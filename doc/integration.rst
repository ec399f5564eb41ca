.. ============================================================================
.. integration.rst : Anteater-IME integration notes
.. ============================================================================

=================================
Anteater-IME Integration Notes
=================================

1. Block
========

``anteater_ime`` is delivered as one hard macro in ASAP7. It contains eight
copies of the hardened slice ``ime_slice``, each with one pixel SRAM and one
check-bit SRAM, and the top's own logic in a band across the middle. Signals
are routed on M1 to M7, and M8 and M9 carry the supply. The function, ports
and registers are specified in the Anteater-IME Design Specification and the
Anteater-IME Interface Specification, and the as-built floorplan is in
section 9 of the Design Specification.

The block is not signed off. Both levels pass sign-off, and the flat timing
of the top with its slices meets setup and hold, but the slice port budgets
of the specification are not met (section 8). Every figure below names the run that gave it. The layout
is that of make signoff 12 with the top's ECO stage run again (run
anteater_ime eco 10), whose sign-off runs are ``ime_slice signoff 12`` and
``anteater_ime signoff 13``. The ECO stage added one repeater, delay cells
and their wires, and changed neither outline, pins, scan chains nor clock
tree. Figures read from the routed databases are marked make signoff 12,
and those of the project's own checks on the ECO layout anteater_ime
eco 10.

The outline is given below.

.. table:: Outline

   ===========================  =======================  =================================
   Item                         Value                    Run
   ===========================  =======================  =================================
   die                          432.000 x 324.000 um     make signoff 12
   die area                     139,968 um2              make signoff 12
   core, inset on every side    0.540 um                 make signoff 12
   aspect ratio                 4:3                      make signoff 12
   signal routing layers        M1 to M7                 anteater_ime signoff 13
   supply layers                M8, M9                   make signoff 12
   slice die                    103.680 x 129.330 um     ime_slice signoff 12
   ===========================  =======================  =================================

2. Pin map
==========

2.1 Edges
---------

Signal pins lie on the south and west edges only. The north and east edges
carry none. The table below gives each edge's pins as read from the routed
database of make signoff 12.

.. table:: Pins by edge

   =========  =====  ==========  =====================  ==========================================
   Edge       Pins   Layers      Span                   Ports
   =========  =====  ==========  =====================  ==========================================
   south      339    M3, M5, M7  x 210.285 to 221.776   ``rst_n``, ``refill_*``, ``mb_*``, ``res_*``
   west       186    M4, M6      y 130.960 to 193.068   ``clk``, ``axi_clk``, ``axi_rst_n``,
                                                        ``s_axi_*``, ``safety_*``, ``scan_*``
   north      0
   east       0
   =========  =====  ==========  =====================  ==========================================

Coordinates are those of the pin centres, in um from the south-west corner of
the die. The south pins lie inside the spine between ``u_slice_a3`` and
``u_slice_b3``, and the west pins lie within the band's height.

2.2 South edge
--------------

The south pins are placed west to east in the encoder neighbour's order, which
is kept in constraints/anteater_ime_south.pins, and take M3, M5 and M7 in
turn. ``rst_n`` comes first, beside the ready and valid outputs that it gates.
Every pin, with its layer and x coordinate, is listed in the Anteater-IME
South Pin Table, which ``make pin-table`` writes from the routed database and
which fails if the routed order differs from the file.

2.3 West edge
-------------

The west pins are placed by the pin placer on M4 and M6 within the band. The
groups below give their spans from the routed database of make signoff 12.

.. table:: West pins

   ============================  =====  ======  =====================
   Ports                         Pins   Layers  y span, um
   ============================  =====  ======  =====================
   ``scan_in``                   40     M4, M6  130.960 to 193.068
   ``scan_out``                  40     M4, M6  132.880 to 193.040
   ``s_axi_*``                   98     M4, M6  155.920 to 192.012
   ``safety_*``                  4      M4      176.172 to 177.996
   ``axi_rst_n``                 1      M4      184.236
   ``axi_clk``                   1      M4      185.004
   ``scan_en``                   1      M4      188.652
   ``clk``                       1      M4      188.748
   ============================  =====  ======  =====================

3. Clocks and resets
====================

3.1 Clock relation
------------------

``clk`` and ``axi_clk`` must come from one source. ``axi_clk`` runs at half the
rate of ``clk``, and each of its rising edges must coincide at the block's
ports with a rising edge of ``clk``. Which of the two ``clk`` edges it meets is
free, because the phase flag is taken inside the block (Anteater-IME Design
Specification, section 5.1). No skew between the two ports is allowed for
beyond the clock uncertainty.

The clocks of both modes are listed below.

.. table:: Clocks

   ===========  =====  ==========  ==============  ===========
   Clock        Mode   Period, ps  Rise, fall, ps  Frequency
   ===========  =====  ==========  ==============  ===========
   ``clk``      func   888.889     0, 444.444      1.125 GHz
   ``axi_clk``  func   1,777.778   0, 888.889      562.5 MHz
   ``clk``      shift  10,000      0, 5,000        100 MHz
   ``axi_clk``  shift  10,000      0, 5,000        100 MHz
   ===========  =====  ==========  ==============  ===========

Every clock is given an uncertainty of 27 ps for setup and 8 ps for hold.

Every register is clocked on the rising edge. The duty cycle is timed as 50%,
and the narrowest pulse-width slack is 309.5 ps at SS (anteater_ime signoff
13).

3.2 Clock insertion
-------------------

Each clock is buffered from its port inside the block, and no clock leaves it.
The mean arrival of each clock at the top's own registers is given below at
each corner (anteater_ime signoff 13). The slices' registers are fed by
a tree of their own, whose latencies are given in section 9.3 of the
Anteater-IME Design Specification.

.. table:: Mean clock arrival at the top's registers

   ===========  ========  ========  ========
   Clock        SS, ps    TT, ps    FF, ps
   ===========  ========  ========  ========
   ``clk``      650.4     483.1     388.8
   ``axi_clk``  617.2     437.4     338.2
   ===========  ========  ========  ========

The registers behind the ports lie within 31.9 ps of the mean for ``clk`` and
4.8 ps for ``axi_clk`` at SS.

3.3 Port timing
---------------

Every port budget is counted from the mean clock arrival of its clock at the
block's registers (section 3.2), not from the clock port. An input may
change from 0 ps after that arrival and must be stable by the maximum below,
and an output needs the given time outside the block before the next edge.
Every input is driven by a ``BUFx2_ASAP7_75t_R``, and every output drives
5 fF.

.. table:: Port budgets, functional mode

   ==========================================  ===========  =========  ==========
   Ports                                       Clock        Input, ps  Output, ps
   ==========================================  ===========  =========  ==========
   ``refill_valid``, ``refill_addr``,          ``clk``      489        489
   ``refill_data``, ``refill_ready``
   ``mb_valid``, ``mb_data``, ``mb_ready``     ``clk``      356        356
   ``res_ready``, ``res_valid``, ``res_data``  ``clk``      356        356
   ``s_axi_*``                                 ``axi_clk``  889        889
   ``safety_*``                                ``clk``                 489
   ==========================================  ===========  =========  ==========

In the functional mode ``scan_en`` is held low, ``scan_in`` is timed for hold
alone and ``scan_out`` is not timed, because no scan input is captured. In the
shift mode the scan ports get half the shift period (5,000 ps) and every
other port 4,000 ps. The scan ports of chain 32 take ``axi_clk`` in both
modes.

3.4 Resets
----------

``rst_n`` is synchronous to ``clk`` and enters on the south edge. ``axi_rst_n``
is synchronous to ``axi_clk`` and enters on the west edge. Neither passes a
synchronizer inside the block, so each must be asserted and released by logic
on its own clock outside it. Their arrival windows are those of the Anteater-IME
Interface Specification, section 1.1, and are timed as input budgets in the
same way as the ports of section 3.3.

4. Scan
=======

The block has 40 chains, with ``scan_en``, ``scan_in[39:0]`` and
``scan_out[39:0]`` on the west edge. The shift mode holds ``scan_en`` high,
which opens every clock gate. The numbering of the chains is that of the
Anteater-IME Interface Specification, section 1.1. The chains and their
lengths are listed below, from the scan reports of make signoff 12.

.. table:: Scan chains

   ========  ===========  ===========  ==============================
   Chains    Clock        Flip-flops   Lie in
   ========  ===========  ===========  ==============================
   0 to 31   ``clk``      976 or 973   the slices, 4 chains each
   32        ``axi_clk``  92           the top's AXI domain
   33 to 38  ``clk``      1,427        the top
   39        ``clk``      1,423        the top
   ========  ===========  ===========  ==============================

Each slice's chains hold 976, 976, 976 and 973 flip-flops. A shift through
every chain of both levels passed in ``make scan`` (anteater_ime eco 10).

5. Power
========

5.1 Grid
--------

The block has one supply, VDD and VSS, at 0.70 V at TT and 0.63 V at SS. The
grid of each level is given below, as read from the routed databases of make
signoff 12.

.. table:: Power grid

   =======  ======  ==============================================  ========  ========
   Level    Layer   Use                                             Width um  Pitch um
   =======  ======  ==============================================  ========  ========
   slice    M1, M2  rails                                           0.018     0.54
   slice    M5      straps, the slice's supply pins                 0.12      2.976
   top      M1, M2  rails in the band and the spine                 0.018     0.54
   top      M5      straps in the band and the spine                0.12      5.4
   top      M8      straps in VSS and VDD pairs 2.0 um apart, at a  1.6       9.68
                    pitch that puts a pair around each slice row's
                    centre line, joined to the band's and the
                    slices' M5 straps by via stacks
   top      M9      straps, the block's supply pins                 1.6       10.0
   =======  ======  ==============================================  ========  ========

The chip grid must connect to the block's M9 straps, which run over the whole
height of the die (y 0.531 to 323.469 um). There are 43 of each net: VDD
centred at x = 8.04 + 10k um and VSS at x = 3.04 + 10k um, for k = 0 to 42.
Sign-off's static analysis takes every one of them as an ideal supply.

5.2 Current
-----------

Power is that of the sustained workload at TT. Each slice copy counts with the
power of the slice's own run. The current is at 0.70 V.

.. table:: Power and current by level

   ================================  ========  ==========  ==================================
   Level                             Power mW  Current mA  Run
   ================================  ========  ==========  ==================================
   ``ime_slice``, each copy          26.1      37.3        ime_slice signoff 12
   ``anteater_ime``, own cells       26.5      37.8        anteater_ime signoff 13
   ``anteater_ime`` with 8 slices    235.3     336.2       anteater_ime signoff 13
   ================================  ========  ==========  ==================================

These figures are estimates. Each SRAM counts with the power of its
typical-only Liberty view under the workload (3.2 mW a macro in ime_slice
signoff 12), plus 3.0 mW for each ``fakeram_256x128`` and 1.0 mW for each
``fakeram7_256x32``. The activity comes from a simulation without cell
delays, so glitch power is left out.

5.3 IR drop
-----------

The static drop limit of 2% per rail is shared out as 0.5% inside a slice and
1.5% in the top, because the drops of the two levels add. Each level is
analysed from its own supply pins with ideal supplies there, so the chip grid
and package must be budgeted outside the 2%. The results are given below.

.. table:: Static IR drop

   ================  =====  ================  ================  =============================
   Level             Limit  VDD               VSS               Run
   ================  =====  ================  ================  =============================
   ``ime_slice``     0.5%   0.25% (1.73 mV)   0.38% (2.65 mV)   ime_slice signoff 12
   ``anteater_ime``  1.5%   0.96% (6.75 mV)   1.04% (7.31 mV)   anteater_ime signoff 13
   sum               2.0%   1.21%             1.42%
   ================  =====  ================  ================  =============================

The top's worst points lie over ``u_slice_b0`` on both rails, and the
slice's at its SRAM clock buffers. The sum adds the worst drop of each level,
which bounds the drop at a cell inside a slice. Both sums lie within the 2%
limit. These figures are estimates, because they rest on the power of section
5.2.

6. Hand-off files
=================

``make handoff`` writes the views of each level into build/handoff/LEVEL/,
for ``ime_slice`` and ``anteater_ime``. The views and the way each is made are
listed below.

.. table:: Hand-off views

   ===============  ============================================================
   View             Made from
   ===============  ============================================================
   GDS              the routed level streamed out with the cell layouts, as
                    ``make signoff`` builds it. The top's GDS contains the
                    slice's, and the SRAM cells are empty.
   LEF              the abstract of the routed level: outline, pins and
                    obstructions
   Liberty SS,      the timing model of the routed level, one corner in each
   TT, FF           session, from an SDC without input drivers
   Verilog          the routed netlist
   SPEF             sign-off's extraction of the routed level
   SDC, per mode    the level's constraints of the mode in plain SDC, each
   and corner       budget counted from the clock pin of the register nearest
                    the mean clock arrival at that corner, read back on the
                    routed netlist and SPEF, where they must give sign-off's
                    slack and constraints
   ===============  ============================================================

Each Liberty corner is written in a session of its own, because with several
corners loaded every view gets the slow clock-to-output. The SDC for the
models has no input drivers, because the model writer would otherwise count
the clock port's driving cell into every arc (25 ps in ASAP7). ASAP7 has one
set of extraction rules, so one SPEF serves every corner.

The register nearest the mean differs between corners, so each corner has an
SDC of its own (run handoff 1). The folder's README lists the views with their
checksums and the read-back.

7. Estimates
============

The figures below rest on estimated models, and must be read as estimates.

.. table:: Figures that rest on estimates

   ================================  ============================================
   Figure                            Estimated part
   ================================  ============================================
   slack through the SRAMs           the SRAMs have only a typical timing view,
                                     which is read at SS, TT and FF
   power and current                 SRAM power from the typical-only view plus
                                     3.0 and 1.0 mW a macro, and activity
                                     without glitches
   IR drop                           the power above
   top timing through the slices     the slices' timing models (their Liberty
                                     views), not their netlists
   ================================  ============================================

8. Known limits
===============

``ime_slice signoff 12`` and ``anteater_ime signoff 13`` ended in SIGNOFF
PASS. Flat timing of the top with its eight slices (run flat timing 8) meets
setup (+4.2 ps at SS) and hold (+8.0 ps at SS, +7.1 ps at FF) in both
modes. These runs judged make signoff 12's layout with the top's ECO stage
run again, and no ``make signoff`` from a clean checkout has yet repeated
them. The item below is open and on the pending list.

.. table:: Open items

   ==========================  ==================================================  ============================
   Item                        Figure                                              Run
   ==========================  ==================================================  ============================
   slice port budgets          1,826 of 36,384 flat port figures outside the       flat timing 8
                               slice's budgets, worst ``bank_rdata`` at SS,
                               675.2 ps against 533.3 ps
   ==========================  ==================================================  ============================

The GDS holds no SRAM layout, because the SRAM views are abstracts only. The
SRAM layouts must be merged at the chip level.
