.. ============================================================================
.. spec.rst : Anteater-IME design specification
.. ============================================================================

=====================================
Anteater-IME Design Specification
=====================================

1. Overview
===========

Anteater-IME is the integer motion-estimation partition of a camera SoC. For
every 16x16 macroblock it searches a window of 2,048 candidate vectors
(horizontal -32 to +31, vertical -16 to +15) and returns the best vector and
its sum of absolute differences (SAD) for nine shapes: one 16x16, two 16x8,
two 8x16 and four 8x8. Two identical SAD engines, A and B, run every search.
Engine B sees every input exactly 2 cycles after engine A, and a comparator
checks that both engines agree. A disagreement or an uncorrectable memory
error marks the macroblock's result and raises a row retry towards the encoder
controller.

The design is built in ASAP7 for a 1.125 GHz core clock as one top level,
``anteater_ime``, which holds eight copies of one hardened partition,
``ime_slice``. Each slice contains one reference-window bank and one SAD lane.
Slices ``u_slice_a0`` to ``u_slice_a3`` form engine A and ``u_slice_b0`` to
``u_slice_b3`` form engine B.

The lane follows the 16x16 SAD array of "Understanding Sources of
Inefficiency in General-Purpose Chips" (Hameed et al., Communications of the
ACM, October 2011), section 4, "IME Strategy": a shifting reference register
feeds a fixed array of absolute-difference units, and the differences are
summed in place.

The ports and registers are specified in the Anteater-IME Interface
Specification. This document specifies the function and its timing.

2. Search
=========

2.1 Reference store
-------------------

The reference store holds 2,048 words of 16 luma pixels, arranged as 32 word
columns by 64 rows. Pixel ``p`` (0 to 15, left to right) of a word occupies
bits ``8p+7`` to ``8p``. A store column holds one 16-pixel-wide column of the
picture for 64 picture rows. Rows 0 to 47 are searched, and rows 48 to 63 are
written but never read by a search.

The store is spread over eight banks. The word at column ``c`` and row ``r``
is held in the bank and at the bank address given below.

.. table:: Bank mapping

   ============  ==============================================
   Item          Value
   ============  ==============================================
   bank          ``4 * (c mod 2) + ((r / 4) mod 4)``
   bank address  ``{c[4:1], r[5:4], r[1:0]}`` (8 bits)
   ============  ==============================================

Bank ``k`` lies in slice ``k``, so banks 0 to 3 are in ``u_slice_a0`` to
``u_slice_a3`` and banks 4 to 7 in ``u_slice_b0`` to ``u_slice_b3``. The
engines share every bank through the crossbar. Each bank is one
``fakeram_256x128`` for the pixels and one
``fakeram7_256x32`` for the check bits. The check-bit macro holds the 16 check
bits of the word in bits 15 to 0, and bits 31 to 16 are written as zero.

2.2 Window
----------

A search uses a window of five consecutive store columns, ``c0`` to
``c0 + 4`` (mod 32), and rows 0 to 47. The current macroblock lies at pixel
columns 32 to 47 and rows 16 to 31 of the window, so its own store column is
``c0 + 2``. A candidate with vertical component ``v`` and horizontal component
``h`` is compared against window pixels ``(16 + v + y, 32 + h + x)`` for
``x, y`` in 0 to 15.

The first column ``c0`` advances by one for every macroblock of a picture row
of macroblocks. The first column of a row, and the number of macroblocks in a
row, are set through the register interface (section 4.4).

2.3 Costs and best vectors
--------------------------

For each candidate, nine costs are formed from the absolute differences of
its 256 pixels. The 8x8 costs cover the four quadrants, the 16x8 costs the top
and bottom halves, and the 8x16 costs the left and right halves.

For each shape the search returns the candidate with the smallest key
``{cost, v + 16, h + 32}``, compared as an unsigned number. A tie in cost is
therefore broken by the smaller vertical component and then the smaller
horizontal component, and the result does not depend on the order in which
candidates are visited.

The SAD of a 16x16 block is at most 65,280, which fits in 16 bits. The
results carry every cost in 16 bits.

2.4 Search order
----------------

Both engines visit candidates in the same order. The search runs in four
strips ``s`` = 0 to 3. Strip ``s`` covers the candidates with
``h + 32`` from ``16s`` to ``16s + 15`` and reads store columns ``c0 + s``
and ``c0 + s + 1``. Within a strip, candidate rows are visited from
``v = -16`` down to ``v = +15``. Within candidate row ``v``, groups of
``N`` = 4 horizontally adjacent candidates are formed in four cycles. Even
rows (``v + 16`` even) run from left to right and odd rows from right to left.

The number of candidates per cycle, ``N``, is the parameter ``CANDIDATES`` in
the package ``ime_pkg``. The design is built at ``N`` = 4.

2.5 Lane
--------

Lane ``i`` of an engine (``i`` = 0 to 3, in slice ``u_slice_ai`` or
``u_slice_bi``) computes candidate rows ``4i`` to ``4i + 3`` of the 16x16
block. It holds these registers.

.. table:: Lane registers

   ==================  ================  ===============================================
   Register            Size              Contents
   ==================  ================  ===============================================
   reference           4 x 32 pixels     window rows ``v + 16 + 4i`` to ``+ 3``, two columns
   staging             1 x 32 pixels     the next window row, collected a word at a time
   current             4 x 16 pixels     macroblock rows ``4i`` to ``4i + 3`` of this search
   next current        4 x 16 pixels     the same rows of the next macroblock
   ==================  ================  ===============================================

The reference register rotates rather than shifting data into fixed
positions. With a rotation offset ``o``, reference position ``p`` (0 to 31)
holds strip pixel ``(p + o) mod 32``, where strip pixels 0 to 15 come from
column ``c0 + s`` and 16 to 31 from column ``c0 + s + 1``. The
absolute-difference array is wired to fixed positions. Candidate ``k``
(0 to ``N - 1``) of a cycle uses positions ``k`` to ``k + 15`` against
current pixels 0 to 15, so its horizontal component is
``h = 16s + o + k - 32``, and every reference pixel feeds exactly ``N``
differences.

Each cycle a lane forms ``64N`` absolute differences and reduces them to two
13-bit sums per candidate, one over current pixels 0 to 7 (left) and one over
pixels 8 to 15 (right), each across the lane's four rows.

The lane's operations are listed below. At most one of the shift operations
is applied in a cycle, and a load can be combined with any of them except
where it targets the reference register.

.. table:: Lane operations

   ======================  ===========================================================
   Operation               Effect at the end of the cycle
   ======================  ===========================================================
   load reference          corrected word into reference row ``j``, half ``h`` (offset 0)
   load staging            corrected word into staging half ``h``
   rotate left             ``o`` becomes ``o + N``
   rotate right            ``o`` becomes ``o - N``
   step                    rows move up by one, staging enters row 3 at offset ``16 - N``
                           (``lane_step_offset`` = 1) or 0
   swap                    current takes the next current copy
   load current row        one 16-pixel row into the next current copy
   ======================  ===========================================================

The loaded word is the lane input word after single-error correction (section
2.7). A load into the reference register writes half ``h`` of row ``j`` with
offset 0, that is, positions ``16h`` to ``16h + 15``.

2.6 Lane schedule
-----------------

The sequencer drives every lane of an engine with the same operations in the
same cycle, and only the words differ. The schedule of one macroblock, as seen
at the lane input register, is given below. ``t`` counts cycles from the
first fill cycle of the strip.

.. table:: Lane schedule of one strip

   ===============  ==========  ==================================================  ===================
   Cycle ``t``      Compute     Load (lane ``i``)                                   Shift
   ===============  ==========  ==================================================  ===================
   0 to 7           no          reference row ``t/2``, half ``t mod 2``, from       none
                                store row ``4i + t/2``, column ``c0+s+(t mod 2)``
   8 + 4v' + k      yes         k = 0, 1 and ``v'`` < 31: staging half ``k``, from  k < 3: rotate left
                                store row ``v' + 4i + 4``, column ``c0+s+k``        (``v'`` even) or right
                                                                                    (odd). k = 3: step,
                                                                                    offset 1 when
                                                                                    ``v'`` even, none
                                                                                    when ``v'`` = 31
   ===============  ==========  ==================================================  ===================

Here ``v' = v + 16`` runs from 0 to 31 and ``k`` from 0 to 3. A strip takes
136 cycles and a macroblock 544. The swap is issued with cycle 0 of strip 0.
In a compute cycle the lane forms the candidates of the register state that
the cycle starts with, and the result of that state appears at the lane's sum
outputs ``LANE_SUM_LATENCY`` = 3 cycles later. At ``t = 8 + 4v' + k`` the
offset is ``4k`` on even rows and ``12 - 4k`` on odd rows, so the candidates
of that cycle have ``h + 32 = 16s + offset + (0 to 3)``.

The store row read in a compute cycle lies in bank group
``((v' + 4i + 4) / 4) mod 4``, which differs for the four lanes, and the two
columns lie in banks of opposite parity. The eight reads of one candidate row
therefore fall in eight different banks, and every bank is read at most once
in four cycles. In the fill cycles lane ``i`` reads only banks ``i`` and
``4 + i``.

2.7 Check bits
--------------

Each 128-bit word is stored as two (72,64) extended Hamming words. Data bits
63 to 0 of the word form code word 0 and bits 127 to 64 code word 1. The
check bits of code word ``w`` are bits ``8w + 7`` to ``8w`` of the 16-bit
check field, and the 144-bit stored word is ``{check[15:0], data[127:0]}``.

Within a code word, data bit ``d`` (0 to 63) is given the ``d``-th position,
in ascending order, among positions 1 to 71 that are not powers of two. Check
bit ``j`` (0 to 6) is the exclusive OR of the data bits whose position has bit
``j`` set. Check bit 7 is the exclusive OR of all 64 data bits and check bits
0 to 6.

A decoder recomputes check bits 0 to 6 and forms the syndrome ``S`` as the
exclusive OR of the recomputed and the stored bits, and the parity ``P`` as
the exclusive OR of all 72 stored bits.

.. table:: Decoder outcome

   ============  ==============  ==============================================
   ``S``         ``P``           Outcome
   ============  ==============  ==============================================
   0             0               no error
   any           1               single error, corrected (``S`` = 0: check bit 7)
   not 0         0               double error, uncorrectable, data passed as read
   ============  ==============  ==============================================

A syndrome that points at a check-bit position, or beyond position 71, with
``P`` = 1 is treated as a single error in a check bit and leaves the data as
read. Every lane decodes the word in its input register in every load cycle.
A corrected error and an uncorrectable error are each reported once per
loaded word.

3. Pipeline
===========

3.1 Read latency
----------------

The read latency, from the sequencer's address register to the engine A lane
input register, is 5 cycles from every bank.

.. table:: Read pipeline

   =====  ====================================  =========
   Edge   Register                              Level
   =====  ====================================  =========
   0      sequencer address and control         top
   1      bank input register                   slice
   2      SRAM read                             slice
   3      bank output register                  slice
   4      crossbar register (row port)          top
   5      lane input register, engine A         slice
   7      lane input register, engine B         slice
   =====  ====================================  =========

The requirements allow up to 8 cycles. The 3 spare cycles are not used,
because the farthest bank sets the latency of every bank. The lane controls
are delayed at the top by the same number of cycles as the data, so a lane
receives a word and its operation in the same cycle.

3.2 Bank access
---------------

Search reads have fixed slots and always win. A refill write is issued from
the same address register stage, to one bank at a time, in a cycle in which
the search does not read that bank. The write data bus is shared by all eight
slices, and each slice has its own enable, write and address inputs.

3.3 Merge and comparison
------------------------

Each engine's merge unit adds the four lanes' sums into nine costs for each of
the ``N`` candidates of a cycle and keeps the best key per shape. After the
last candidate of a search, the nine best keys of engine A are delayed by
2 cycles and compared with those of engine B. The result carries engine A's
keys.

3.4 Throughput
--------------

A search takes 544 cycles at the lane input. The next search can start in the
cycle after the last compute cycle when its five columns are committed, its
macroblock is loaded into every lane's next current copy in both engines, and
the result queue has room. The sustained rate is then 544 cycles per
macroblock, against a requirement of 570.

4. Window, refill and flush
===========================

4.1 Refill
----------

The DMA writes one word per beat at refill address
``{commit, c[4:0], r[5:0]}``. The refill unit holds two beats, encodes the
check bits and writes the head beat into its bank when the bank is free and
the column is not committed. A write with the commit bit set marks its column
committed after the write. The DMA is expected to write each column's rows in
any order with the commit bit only on the last beat of the column.

A write into a committed column is held until the commit clears, so a search
never sees a partial or overwritten column.

4.2 Search start
----------------

A search starts only when every one of its five columns is committed, its
macroblock is loaded into both engines, the result queue has room for its
result, search is enabled, no flush is pending, the block is not discarding
beats after a flush, and no row retry is pending.

4.3 Commit clearing
-------------------

When the search with first column ``c0`` ends, the commit of column ``c0`` is
cleared, because no later search of the row uses it. When the last search of
a row ends, the commits of all five of its columns are cleared. Every other
commit is kept, so columns that the DMA has already written for the next row
stay valid.

4.4 Row geometry
----------------

Software writes the number of macroblocks per row and the first column of the
next row into holding registers ahead of time. The sequencer loads both values
for the next row when the last search of the current row starts, and loads
them at a core reset and at a flush. The next row's values must therefore be
written after the current row's values were loaded (at the previous row's last
start, a reset or a flush) and before the current row's last search starts.
For a row retry, software writes the retried row's values before it requests
the flush, and the following row's values after the flush has completed.
``POSITION`` shows the macroblock, row and first column of the next search to
start.

4.5 Row retry
-------------

A lockstep mismatch or an uncorrectable error raises a row retry. The result
of that macroblock is marked, and no new search starts until a flush. Searches
already started complete and deliver their results.

4.6 Flush
---------

A flush is requested through the control register and is carried out once
the block is idle, that is, when no search is running and no result is held.
The flush empties the refill buffer and the current buffer, clears every
commit and the retry, and loads the row geometry. After the flush the block
accepts and discards refill and macroblock beats until software writes the
resume bit, so that beats already on their way from the previous row cannot
enter the retried row. Software writes resume once both senders have
stopped, and restarts them from the retried row's first beat after the resume
write's response. A flush leaves an armed injection armed.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The core clock ``clk`` runs at 888.889 ps. The AXI clock ``axi_clk`` runs at
1777.778 ps, and its rising edges coincide with every other rising edge of
``clk``. Both come from one source and are timed together, with no clock
groups and no synchronizers between them.

A toggle register in the AXI domain and its copy in the core domain form the
phase flag. The flag is set in the ``clk`` cycle that ends on a shared edge.
A strobe from the AXI domain acts in the core domain only in that cycle, so
it acts once. Core status is held in registers and counters that the AXI
domain reads directly, so no event is lost.

5.2 Resets
----------

Both resets are synchronous and active low. ``rst_n`` resets the core domain
and ``axi_rst_n`` the AXI domain. Each can be asserted alone.

.. table:: Reset behaviour

   ==================  ======================================================
   Reset               Effect
   ==================  ======================================================
   ``rst_n``           searches, refill buffer, current buffer, commits,
                       result queue, error counters and status cleared.
                       ``refill_ready``, ``mb_ready`` and ``res_valid`` are
                       low while it is asserted and in the first cycle after
                       it is released. The AXI ready outputs are
                       also low from the first ``axi_clk`` edge that samples
                       it low, so no command is accepted for logic in reset,
                       and a write with a core strobe (Interface
                       Specification, section 1.5) accepted just before that
                       edge is answered with SLVERR. The active row geometry
                       takes the holding registers' values.
   ``axi_rst_n``       AXI handshakes, holding registers and control return
                       to their reset values. Every AXI ready and valid output
                       is low while it is asserted. A write whose strobe has
                       not reached the core by the first edge that samples
                       the reset low is dropped. An armed injection stays
                       armed with its fields, which ``INJECT`` then reads as
                       zero. The core keeps running.
   ==================  ======================================================

SRAM contents survive a reset, but commits do not. Reset is part of every
clock-gate enable, so no gated register escapes it, and the clock gates are
clocked ahead of the registers behind them. The top's core-domain units
therefore take ``rst_n`` through a reset register and enter and leave reset one
cycle after the port. Each slice registers the top's reset register's output
again, so it follows the top's units one cycle later. In that cycle a lane can
still show the error flags of a word loaded before its own reset, so the top
drops every lane flag while its copy of the slices' reset register is low, and
no error of a word loaded before a reset is reported. The AXI registers sample
the port itself. Each ready and valid output is gated
at the port by its reset, because a synchronous reset would otherwise leave it
high in the first cycle of reset. ``refill_ready``, ``mb_ready`` and
``res_valid`` are gated by ``rst_n`` and by the top's reset register, so they
are low from the first cycle in which ``rst_n`` is low to the first cycle
after it is released: ``refill_ready`` and ``mb_ready`` rise in the second
cycle after the release, and the top's first bank access or lane command
comes in the third.

5.3 Modes
---------

The functional mode ``func`` runs both clocks at their periods with
``scan_en`` low. The scan shift mode ``shift`` runs both clocks at 10 ns with
``scan_en`` high. Every flip-flop is a scan flip-flop with a synchronous reset
or none. Every clock gate is an ``ICGx1_ASAP7_75t_R`` with its SE pin on
``scan_en``. Each slice has 4 chains and the top 8 chains of its own. No chain
is longer than about 1,500 flip-flops.

6. Top units
============

6.1 Units
---------

The top contains the units below. Each is one module in its own file.

.. table:: Top units

   ========================  ========================================================
   Module                    Function
   ========================  ========================================================
   ``ime_refill``            refill input buffer, check-bit encoder, column commits
   ``ime_sequencer``         search schedule, bank access register, row geometry,
                             flush, discard and retry state
   ``ime_crossbar``          row ports, engine B delay of words and lane controls,
                             memory fault injection
   ``ime_current_buffer``    macroblock input buffer, 16-beat store, current-row
                             buses of both engines
   ``ime_merge``             nine costs per candidate and the best key per shape,
                             one instance per engine
   ``ime_comparator``        engine comparison, error flags of each search,
                             lockstep fault injection
   ``ime_result_queue``      result formatting, two-result queue, result port
   ``ime_axi_registers``     AXI4-Lite slave and the AXI-domain registers
   ``ime_core_registers``    phase flag, command strobes, error status, counters,
                             safety outputs
   ========================  ========================================================

6.2 Issue stage
---------------

The sequencer steps through the schedule of section 2.6 one entry per cycle.
An entry is issued at edge 0 of the read pipeline (section 3.1) into the bank
access register and the control register. The bank access register holds, for
each bank, an enable, a write flag and an 8-bit address, and one shared
144-bit write word. The control register holds the lane controls, the row
port selects and the search tag.

.. table:: Search tag

   ===============  =====  ======================================================
   Field            Width  Meaning
   ===============  =====  ======================================================
   ``compute``      1      the entry is a compute cycle
   ``first``        1      first compute cycle of the search
   ``last``         1      last compute cycle of the search
   ``search_id``    1      toggles from one search to the next
   ``row``          5      ``v + 16``
   ``column``       6      ``h + 32`` of candidate 0 (``16s`` plus the offset)
   ===============  =====  ======================================================

The crossbar delays the lane controls by 4 cycles to engine A and by 6 cycles
to engine B, and the row port selects by 3 cycles. The tag reaches merge A
8 cycles after issue, together with the lane sums of that entry, and merge B
2 cycles later.

The sequencer issues a refill write in an issue cycle in which the refill
unit offers a write, the write's column is not committed, and the write's bank
is not read by the entry being issued. The refill unit then drops the beat
and, for a commit beat, marks the column committed at the same edge.

6.3 Unit signals
----------------

The signals between the top units are listed below. All are synchronous to
``clk``, except those of ``ime_axi_registers`` marked AXI.

.. table:: Signals between top units

   ===========================  ==============================  ==========================================
   Signal                       From, to                        Meaning
   ===========================  ==============================  ==========================================
   ``refill_offer``             refill, sequencer               head beat can be written (not committed)
   ``refill_bank``              refill, sequencer               bank of the head beat
   ``refill_bank_addr``         refill, sequencer               bank address of the head beat
   ``refill_code``              refill, sequencer               encoded 144-bit word of the head beat
   ``refill_grant``             sequencer, refill               head beat written at this edge
   ``commit_clear``             sequencer, refill               32-bit mask of commits to clear
   ``committed``                refill, sequencer               32-bit commit flags
   ``flush``                    sequencer, all                  one-cycle flush pulse
   ``discarding``               sequencer, refill, current      accept and drop input beats
   ``next_ready``               current, sequencer              next macroblock loaded in both engines
   ``next_free``                sequencer, current              the swap has taken the next copy
   ``result_done``              result queue, sequencer         last beat of a result left the port
   ``search_enable``            core registers, sequencer       ``CONTROL`` bit 0
   ``geometry``                 AXI registers, sequencer        holding registers (AXI)
   ``command_*``                core registers, sequencer       one-cycle flush, resume, clear strobes
   ``inject_*``                 core registers, crossbar,       arm strobe and fields
                                comparator
   ``retry_event``              comparator, sequencer           a result raised a retry
   ``search_errors``            comparator, core registers      per result: corrected, uncorrectable,
                                                                mismatch
   ``lane_ecc_*``               slices, comparator, core        per-word error flags: corrected and
                                registers                       uncorrectable of engine A, uncorrectable
                                                                of engine B
   ===========================  ==============================  ==========================================

6.4 Flow control
----------------

The sequencer counts searches that have started and whose result has not yet
left the result port. A search starts only while fewer than two are
outstanding, so the result queue never overflows. The block is idle when none
is outstanding.

Each macroblock beat is captured by an ungated input register and written
into one of two input buffer entries in the next cycle. ``mb_ready`` is
registered and high while the entries and the input register together hold
fewer than two beats, because an entry's clock gate is enabled from the input
register and never from ``mb_valid`` directly.

The current buffer loads a macroblock into the next current copy of the four
engine A lanes, one row per cycle with ``lane_cur_row`` = row mod 4 and the
load enable of slice row / 4, and repeats every load on engine B's bus
2 cycles later. It starts the next macroblock's loads only after
``next_free``, which the sequencer raises once the swap of the search that
consumes the previous copy has reached both engines.

The search errors of a result are collected by ``search_id``, because the
loads of the next search begin while the sums of the previous one are still in
the pipeline.

7. Floorplan
============

7.1 Slice
---------

The slice is placed in four orientations, so its own frame is used here. All
700 slice ports lie on the north edge, which faces the band, on M5. Both
SRAMs stand upright along the west edge, stacked from the south edge, with
their pin edges turned east towards the lane (orientation MY). The lane fills
the rest of the core, and its port registers lie along the north edge. The
slice routes on M1 to M5 and its grid ends in M5 straps, which are its power
pins.

The outline is sized from the first synthesis, as listed below.

.. table:: Slice size

   ===================================  ================  ==============================
   Item                                 Value             Derivation
   ===================================  ================  ==============================
   standard cells after scan mapping    4,768 um2         first synthesis
   growth to routing                    15%               cell area grows 8 to 24%
   SRAMs                                1,756 um2         16.72 x 84 and 8.36 x 42 um
   utilization                          54%               cells, taps and SRAMs over core
   core                                 101.52 x 132.57   13,459 um2
   die                                  101.952 x 133.65  core plus 0.54 um edges
   SRAM column                          126 um            below the core height
   ===================================  ================  ==============================

The core height is chosen so that the top outline comes out 4:3, and its
width is a multiple of 0.432 um, the common multiple of the site and the M5
pitch, so that mirrored copies stay on the top's tracks.

This was the first sizing. The outline was later sized again with the
growth measured in the first pass to GDS (10.7%) and the 64 um band of the
top, and the built outline is given in section 9.1.

7.2 Top
-------

The top outline is exactly 4:3. It is set by a row of four slices with their
gaps and the spine, and by two rows of slices with the band between them,
whichever is larger (section 9.1). Engine A's slices fill the west half and
engine B's the east half. The north row holds
``u_slice_a0``, ``u_slice_a1``, ``u_slice_b1`` and ``u_slice_b0`` (MX, MX,
R180, R180, pins south), and the south row ``u_slice_a2``, ``u_slice_a3``,
``u_slice_b3`` and ``u_slice_b2`` (R0, R0, MY, MY, pins north). The band
between the rows holds all of the top's logic.

.. table:: Top floorplan sizes

   ===================================  ============  ======================================
   Item                                 Value         Note
   ===================================  ============  ======================================
   band height                          64 um least   a 50.76 um band overflowed at the
                                                      first global route (run anteater_ime
                                                      place 1)
   spine and centre gap, drawn          11.9 um       limit 12 um
   gap between slices of one engine     2.0 um        limit 12 um
   south-edge signals                   338           refill 142, mb 130, res 66
   spine tracks on M3, M5 and M7        764           330 + 248 + 186 in 11.88 um
   slice ports facing the band          8 x 700
   ===================================  ============  ======================================

The south-edge pins and ``rst_n`` lie in the spine in the order of the pin
order file that the project keeps, west to east, on M3, M5 and M7 in turn.
``rst_n`` comes first, beside the outputs that it gates. ``clk``, ``axi_clk``,
``axi_rst_n``, the AXI4-Lite, safety and scan ports lie on the west edge at the
band. The top routes on M1 to M7, with only M6 and M7 over the slices, and
carries its grid on M8 and M9.

7.3 Slice port budgets
----------------------

Every slice port is registered inside the slice, so one budget holds in all
eight placements. Each input and output of the slice is given 60% of the clock
period outside the slice, 533.3 ps, which leaves 888.9 - 533.3 - 27 = 328.6 ps
from the slice pin to its register, or from its register to the pin. Four
inputs (``bank_enable``, ``bank_write``, ``lane_load`` and ``lane_cur_load``)
enable the clock gates of their own port registers. A gate is clocked about
200 ps ahead of the registers behind it, so these inputs get 50% outside,
444.4 ps. In the shift mode every port gets 6.0 ns. The budgets are to be derived again
once from flat timing: for each port group, the worst arrival and required
time over all eight placements at SS and FF in both modes, with a margin of
10 ps on each side. The margin covers the difference between a slice timed
alone and timed in place, where hold inside a block has read 4 to 6 ps worse,
and the change of the top's wires once the slices are rebuilt to the new
budgets.

7.4 Cycle budget
----------------

.. table:: Cycle budget of one macroblock

   ==========================  ======
   Item                        Cycles
   ==========================  ======
   compute, 2,048 / N          512
   strip fills, 4 x 8          32
   other                       0
   total                       544
   requirement                 570
   ==========================  ======

8. Power
========

The slice's grid runs on M1 and M2 rails and ends in M5 straps, which are its
power pins. The top carries its grid on M8 and M9 and connects down to the
slices' M5 straps and its own rails. The static analysis feeds each net at
every one of its M9 straps as an ideal supply.

The static IR-drop limit of 2% per rail is shared out as 0.5% inside a slice
and 1.5% in the top, because the drops of the two levels add. Each SRAM
counts with the power of its typical-only timing view under the workload, plus
3.0 mW for each ``fakeram_256x128`` and 1.0 mW for each ``fakeram7_256x32``.
These are estimates.

The top's analysis must load its grid with the slices' current as well as its
own. Each slice's total power, SRAM estimates included, is taken from the
routed slice under the sustained workload and applied to all eight slice
instances. The top's analysis fails if that figure is missing, because the
top's own cells would otherwise pass the limit alone.

9. As-built floorplan and clocking
==================================

The figures of this section are those of make signoff 12 with the top's ECO
stage run again (run anteater_ime eco 10), which added a repeater and delay
cells on data paths and left the floorplan and the clock tree as they were.
The floorplan comes from flow/floorplan_anteater_ime.tcl, its floorplan
report and the routed top database, and the clock arrivals from the
sign-off runs ``anteater_ime signoff 13`` and ``ime_slice signoff 12``, from
run clock arrival 2, whose script read the same arrivals at the slice pins,
to 0.1 ps, on the inputs of ``anteater_ime signoff 13``
(runs/anteater_ime_eco_9.rst), and from run flat timing 8.

9.1 Outline
-----------

The outline is four units wide and three high. The unit is the larger of a
quarter of the row width and a third of the height of two slice rows and the
band, rounded up to a multiple of 0.54 um, which keeps both sides on the site
and track grids. The row width sets the unit, 0.012 um ahead of the height.
The rounding leaves 0.26 um of height to the band and 0.30 um of width to the
east and west margins. The derivation and the measured outline are given
below.

.. table:: Top outline, as built

   ===============================  ==========================  ====================================
   Item                             Value, um                   Derivation
   ===============================  ==========================  ====================================
   slice die                        103.680 x 129.330           slice abstract
   row width                        431.700                     4 x 103.680 + 2 x 2.0 + 11.9 + 2 x
                                                                0.54
   two rows and the band            323.740                     2 x 129.330 + 64.0 + 2 x 0.54
   unit                             108.000                     431.700 / 4 = 107.925, rounded up
   die                              432.000 x 324.000           4 and 3 units, 139,968 um2
   core                             430.920 x 322.920           0.54 um inside the die
   band                             64.260, y 129.870 to        324.0 - 2 x 129.330 - 2 x 0.54
                                    194.130
   spine, both rows                 11.880, x 210.096 to        between ``u_slice_a1`` and
                                    221.976                     ``u_slice_b1``, ``u_slice_a3`` and
                                                                ``u_slice_b3``
   gap between slices of an engine  2.016                       routed database
   west margin                      0.720                       die edge to ``u_slice_a0``
   east margin                      0.648                       ``u_slice_b0`` to die edge
   ===============================  ==========================  ====================================

The slices are placed on the M5 track grid, which moves them by less than
0.05 um from the drawn positions. The spine is therefore 11.88 um wide, where 11.9 um
is drawn, and the gaps 2.016 um, where 2.0 um is drawn.

9.2 Slice placement
-------------------

The slices are placed as below. Coordinates are those of each slice's lower
left corner on the die.

.. table:: Slice placement, as built

   ==============  ======  =====  ===========  ==================  ==========
   Instance        Engine  Row    Orientation  x, y um             Pins face
   ==============  ======  =====  ===========  ==================  ==========
   ``u_slice_a0``  A       north  MX           0.720, 194.130      south
   ``u_slice_a1``  A       north  MX           106.416, 194.130    south
   ``u_slice_b1``  B       north  R180         221.976, 194.130    south
   ``u_slice_b0``  B       north  R180         327.672, 194.130    south
   ``u_slice_a2``  A       south  R0           0.720, 0.540        north
   ``u_slice_a3``  A       south  R0           106.416, 0.540      north
   ``u_slice_b3``  B       south  MY           221.976, 0.540      north
   ``u_slice_b2``  B       south  MY           327.672, 0.540      north
   ==============  ======  =====  ===========  ==================  ==========

Engine A's slices end at x = 210.096 um and engine B's begin at
x = 221.976 um, so the two engines lie in separate halves with the spine
between them.

9.3 Clock latencies and skew
----------------------------

``clk`` feeds two trees from its port: one to the top's own registers, and
one to the eight slice clock pins, which is a trunk of repeaters, a buffer for
each half of the die and one for each slice. Each slice then has its own tree.
``axi_clk`` feeds the 92 registers of the AXI domain. The arrivals at the
registers, in the functional mode, are given below. The figures of the
registers are from sign-off's timing logs, and those of the slice pins from
run clock arrival 2, which read sign-off's database, SPEF and functional SDC
of the same run and gave the same mean arrivals at the top's registers (650.4
and 617.2 ps at SS).

.. table:: Clock arrival, as built

   ==============================  ======  ========  =======  ========  =======
   Endpoints                       Corner  Earliest  Mean ps  Latest    Spread
   ==============================  ======  ========  =======  ========  =======
   top registers on ``clk``,       SS      605.5     650.4    682.3     76.8
   9,985                           TT      445.2     483.1    508.9     63.7
                                   FF      354.8     388.8    411.5     56.7
   top registers on ``axi_clk``,   SS      614.2     617.2    622.0     7.8
   92                              TT      434.7     437.4    441.1     6.4
                                   FF      335.5     338.2    341.2     5.7
   slice ``clk`` pins, 8           SS      381.5     399.1    416.7     35.2
                                   TT      295.8     312.0    328.0     32.2
                                   FF      246.3     261.3    276.0     29.7
   slice registers from the        SS      264.7     288.6    317.8     53.1
   slice's ``clk`` pin, 3,901      TT      190.0     208.9    231.6     41.6
                                   FF      147.9     164.2    183.5     35.6
   ==============================  ======  ========  =======  ========  =======

At SS the registers on port paths lie within 31.9 ps of the mean for ``clk``
and 4.8 ps for ``axi_clk`` in the top, and within 26.6 ps in the slice. The
worst clock-pin slew at TT is 39.5 ps in the top, at ``done_search_id_b``,
and 42.2 ps in the slice.

Added to the slice's own mean of 288.6 ps, the pin arrivals put the slices'
registers about 37 ps after the mean of the top's ``clk`` registers at SS
(399.1 + 288.6 against 650.4 ps). Sign-off sees the slices through their
timing models, which are made from the slice's own run. Run flat timing 8
times the slices' netlists in place and measures a mean of
629.1 ps at SS over their 31,224 registers, 21.4 ps before the top's mean,
with engine B's slices about 29 ps ahead of engine A's. Note that the slice's
own run drives its ``clk`` pin from a ``BUFx2``, where in place each pin is
driven by a ``BUFx12``. The top's ``axi_clk`` registers arrive 33.2 ps before
the mean of its ``clk`` registers. The top's worst setup path at SS does not
cross the slice boundary: it runs from ``refill_data[34]`` into
``refill_code[34]`` (+4.2 ps).
