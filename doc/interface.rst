.. ============================================================================
.. interface.rst : Anteater-IME ports, registers and results
.. ============================================================================

=======================================
Anteater-IME Interface Specification
=======================================

1. Top-level ports
==================

All ports of ``anteater_ime`` are synchronous to ``clk`` except the AXI4-Lite
ports, which are synchronous to ``axi_clk``. Every ready and valid output comes
straight from a register, gated only by the reset of its domain, so no output
depends on an input in the same cycle.

1.1 Clocks, resets and scan
---------------------------

.. table:: Clock, reset and scan ports

   ===============  =====  =====  ===================================================
   Port             Dir    Width  Description
   ===============  =====  =====  ===================================================
   ``clk``          in     1      core clock, 888.889 ps
   ``rst_n``        in     1      core reset, synchronous to ``clk``, active low
   ``axi_clk``      in     1      AXI clock, 1777.778 ps, edges on every other ``clk`` edge
   ``axi_rst_n``    in     1      AXI reset, synchronous to ``axi_clk``, active low
   ``scan_en``      in     1      scan shift enable, low in functional mode
   ``scan_in``      in     40     scan chain inputs, chains 0 to 31 in the slices
   ``scan_out``     out    40     scan chain outputs
   ===============  =====  =====  ===================================================

Both resets must arrive within the windows below, measured from the rising edge
of their clock at the block's registers, so that the ready and valid outputs
that they gate meet their output budgets.

.. table:: Reset arrival

   ===============  ==========  ==========  ===============================
   Port             Earliest    Latest      Clock
   ===============  ==========  ==========  ===============================
   ``rst_n``        0 ps        178 ps      ``clk``
   ``axi_rst_n``    0 ps        444 ps      ``axi_clk``
   ===============  ==========  ==========  ===============================

Chain ``4k + j`` is chain ``j`` of slice ``k``, where slices 0 to 7 are
``u_slice_a0`` to ``u_slice_a3`` and ``u_slice_b0`` to ``u_slice_b3``. Chains
32 to 39 are the top's own.

1.2 Reference refill
--------------------

.. table:: Refill ports

   ==================  =====  =====  ================================================
   Port                Dir    Width  Description
   ==================  =====  =====  ================================================
   ``refill_valid``    in     1      beat valid
   ``refill_ready``    out    1      an input buffer entry is free
   ``refill_addr``     in     12     ``{commit, column[4:0], row[5:0]}``
   ``refill_data``     in     128    16 pixels, pixel ``p`` in bits ``8p+7:8p``
   ==================  =====  =====  ================================================

A beat is transferred when ``refill_valid`` and ``refill_ready`` are both high
at a rising edge of ``clk``. The commit bit marks the last beat of a column.

1.3 Current macroblock
----------------------

.. table:: Macroblock ports

   ==============  =====  =====  ==================================================
   Port            Dir    Width  Description
   ==============  =====  =====  ==================================================
   ``mb_valid``    in     1      beat valid
   ``mb_ready``    out    1      an input buffer entry is free
   ``mb_data``     in     128    one row of 16 pixels, pixel ``p`` in bits ``8p+7:8p``
   ==============  =====  =====  ==================================================

A macroblock is 16 beats, rows 0 to 15 in order. The block counts beats, so
every 16th beat ends a macroblock. With no search starting, the block accepts
two whole macroblocks and two more beats, and then holds ``mb_ready`` low until
a search has taken the first of them.

1.4 Results
-----------

.. table:: Result ports

   ===============  =====  =====  =================================================
   Port             Dir    Width  Description
   ===============  =====  =====  =================================================
   ``res_valid``    out    1      beat valid
   ``res_ready``    in     1      receiver accepts the beat
   ``res_data``     out    64     result beat (section 3)
   ===============  =====  =====  =================================================

Each macroblock gives five beats, in the order of section 3, one per cycle
while ``res_ready`` is high. ``res_valid`` and ``res_data`` are held while
``res_ready`` is low.

1.5 AXI4-Lite
-------------

The register interface is an AXI4-Lite slave with 32-bit data and 8-bit byte
addresses. Protection bits are not used. Address bits 1 and 0 are ignored, so
every byte address within a register's word selects that register. ``wstrb``
is ignored, and every write writes the whole register. Addresses that are not
listed read as zero and ignore writes.

.. table:: AXI4-Lite ports

   ====================  =====  =====  ===============================
   Port                  Dir    Width  Description
   ====================  =====  =====  ===============================
   ``s_axi_awvalid``     in     1      write address valid
   ``s_axi_awready``     out    1      write address ready
   ``s_axi_awaddr``      in     8      write byte address
   ``s_axi_wvalid``      in     1      write data valid
   ``s_axi_wready``      out    1      write data ready
   ``s_axi_wdata``       in     32     write data
   ``s_axi_wstrb``       in     4      byte strobes, ignored
   ``s_axi_bvalid``      out    1      write response valid
   ``s_axi_bready``      in     1      write response ready
   ``s_axi_bresp``       out    2      write response
   ``s_axi_arvalid``     in     1      read address valid
   ``s_axi_arready``     out    1      read address ready
   ``s_axi_araddr``      in     8      read byte address
   ``s_axi_rvalid``      out    1      read data valid
   ``s_axi_rready``      in     1      read data ready
   ``s_axi_rdata``       out    32     read data
   ``s_axi_rresp``       out    2      read response
   ====================  =====  =====  ===============================

The slave accepts the address and the data of a write independently, carries
out the write once both are in, and returns one response for it. It accepts a
new write only after the response of the previous one has been taken, and
likewise for reads. Reads and writes are independent. A write and a read of
the same register in the same cycle return the old value to the read.

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from the
first ``axi_clk`` edge at which ``rst_n`` is sampled low until the first edge
at which it is sampled high, so no command reaches core logic in reset. The
AXI domain samples ``rst_n`` in a register first, because a direct path from
``rst_n`` to an AXI output would leave only half an AXI cycle. A write to
``COMMAND`` with any of bits 2 to 0 set, to ``ERROR_STATUS`` with a bit to
clear, or to ``INJECT`` with bit 31 set sends a strobe to the core. The strobe
reaches the core at the second ``axi_clk`` edge after the later of the write's
address and data handshakes, the fourth ``clk`` edge. A write that was
accepted before the sample fell, and whose strobe reaches the core at an edge
where the core's units are in reset, returns SLVERR. The core's units are reset
by the top's reset register, one cycle behind ``rst_n``, so a reset of one
cycle that ends just before the strobe still answers SLVERR, and one that
begins in the strobe's own cycle answers OKAY and then clears the command's
effect. Only a write that sends a strobe can answer SLVERR. Reads and all other
writes answer OKAY.

1.6 Safety outputs
------------------

.. table:: Safety ports

   ===============================  =====  ==============================================
   Port                             Dir    Description
   ===============================  =====  ==============================================
   ``safety_row_retry``             out    a row retry is pending, cleared by a flush
   ``safety_ecc_corrected``         out    a corrected error was seen, write-1-to-clear
   ``safety_ecc_uncorrectable``     out    an uncorrectable error was seen, write-1-to-clear
   ``safety_lockstep_mismatch``     out    the engines disagreed, write-1-to-clear
   ===============================  =====  ==============================================

Each output is a register in the core domain and equals the bit of the same
name in ``ERROR_STATUS``. A corrected or uncorrectable word sets its bit once,
two ``clk`` edges after engine A's lane flags it, at the edge at which its
counter steps. A word that only engine B finds uncorrectable sets bit 2 two
``clk`` edges after engine B's lane flags it, and is not counted. Engine B's
corrected flags set no bit. The result of the search marks its errors in the
header (section 3) and sets no bit again.

2. Registers
============

The register map is listed below. Offsets are byte addresses.

.. table:: Register map

   ======  ========================  ======  ===============================================
   Offset  Name                      Access  Contents
   ======  ========================  ======  ===============================================
   0x00    ``ID``                    RO      0x1AE0_0001
   0x04    ``CONTROL``               RW      bit 0 search enable, reset 0
   0x08    ``COMMAND``               WO      bit 0 flush, bit 1 resume, bit 2 clear counters
   0x0C    ``STATUS``                RO      state (table below)
   0x10    ``ROW_GEOMETRY``          RW      bits 7:0 macroblocks per row, 12:8 first column
   0x14    ``ERROR_STATUS``          RW1C    bit 0 row retry (RO), 1 corrected,
                                             2 uncorrectable, 3 lockstep mismatch
   0x18    ``CORRECTED_COUNT``       RO      words corrected by engine A, 16 bits, saturating
   0x1C    ``UNCORRECTABLE_COUNT``   RO      uncorrectable words seen by engine A, 16 bits,
                                             saturating
   0x20    ``MISMATCH_COUNT``        RO      macroblocks whose engines disagreed, 16 bits,
                                             saturating
   0x24    ``INJECT``                RW      fault injection (table below)
   0x28    ``MACROBLOCK_COUNT``      RO      results delivered since reset, 16 bits, wrapping,
                                             not cleared by clear counters
   0x2C    ``POSITION``              RO      bits 7:0 macroblock in row, 15:8 row, 20:16 ``c0``
   ======  ========================  ======  ===============================================

Bits outside the listed fields read as zero and ignore writes, and
``COMMAND`` reads as zero. ``ROW_GEOMETRY`` resets to 120 macroblocks per row
and first column 0. A value of 0 macroblocks per row is taken as 256.

The ``STATUS`` bits are listed below.

.. table:: STATUS bits

   =====  =====================  ===================================================
   Bit    Name                   Meaning
   =====  =====================  ===================================================
   0      ``idle``               no search running and no result held
   1      ``flush_pending``      a flush is requested and waits for idle
   2      ``discarding``         refill and macroblock beats are discarded until resume
   3      ``inject_armed``       an injection waits for its target
   4      ``retry``              a row retry is pending
   =====  =====================  ===================================================

The ``INJECT`` fields are listed below. Writing a 1 to bit 31 arms one
injection, and the bit reads back as ``inject_armed``.

.. table:: INJECT fields

   ======  ===============  ===============================================================
   Bits    Name             Meaning
   ======  ===============  ===============================================================
   7:0     ``bit``          bit of the 144-bit stored word to invert (0 to 143)
   8       ``double``       also invert bit ``bit + 1`` (mod 144), an uncorrectable error
                            when both bits lie in one code word
   9       ``lockstep``     invert bit 0 of engine B's 16x16 cost of the next result instead
   31      ``arm``          arm one injection
   ======  ===============  ===============================================================

A memory injection inverts the selected bits of the next word that the
crossbar delivers to row port 0 for a load, in both engines, so the error is
seen by lane 0 of engine A and lane 0 of engine B. A corrected error is counted
once, from engine A. A lockstep injection changes engine B's result of the
next search to complete, which the comparator then reports.

A command, an error clear or an injection written in the AXI domain acts in
the core domain exactly once, in the core cycle that ends on a shared clock
edge. A write of ``COMMAND`` with more than one bit set carries out each. With
flush and resume together, the resume acts first, so the block discards beats
after the flush until the next resume.

3. Result format
================

Each macroblock result has five 64-bit beats. Every shape field is 32 bits.

.. table:: Result beats

   =====  =====================================  ===================================
   Beat   Bits 31:0                              Bits 63:32
   =====  =====================================  ===================================
   0      header                                 16x16
   1      16x8 top                               16x8 bottom
   2      8x16 left                              8x16 right
   3      8x8 top left                           8x8 top right
   4      8x8 bottom left                        8x8 bottom right
   =====  =====================================  ===================================

.. table:: Shape field

   ======  ==========================================================
   Bits    Contents
   ======  ==========================================================
   15:0    cost (SAD)
   21:16   horizontal component ``h``, two's complement, -32 to 31
   26:22   vertical component ``v``, two's complement, -16 to 15
   31:27   zero
   ======  ==========================================================

.. table:: Header

   ======  ==========================================================
   Bits    Contents
   ======  ==========================================================
   7:0     macroblock index in its row
   15:8    row count since reset or flush, mod 256
   16      marked: the result must not be used
   17      uncorrectable error seen during the search
   18      lockstep mismatch
   19      corrected error seen during the search
   31:20   zero
   ======  ==========================================================

4. Where requests meet
======================

.. table:: Outcome of competing requests

   =======================================================  ==================================================
   Case                                                     Outcome
   =======================================================  ==================================================
   refill write and search read on one bank                 the read wins, the write waits for a free cycle
   refill write into a committed column                     held in the refill buffer until the commit clears
   two refill beats to one address                          written in arrival order, the later one stands
   flush while a search runs or a result is held            carried out once idle, ``flush_pending`` set
   refill or macroblock beat after a flush                  accepted and discarded until resume
   resume while a flush waits                               no effect, beats are discarded after the flush
                                                            until the next resume
   AXI write and read of one register                       read returns the old value
   write of ``INJECT`` while armed                          with bit 31 set, replaces the armed injection.
                                                            With bit 31 clear, the injection stays armed as
                                                            it was, and the fields read back as written
   write of ``INJECT`` in the cycle its injection acts      the armed injection acts, and the new one stays
                                                            armed
   memory injection and no search                           stays armed until the next search load
   ``res_ready`` low                                        results held, at most 2 searches' results queued,
                                                            then no new search starts
   event and clear of an ``ERROR_STATUS`` bit in one cycle  the event wins, and the bit stays set
   ``COMMAND`` clear counters and an event in one cycle     the clear wins, and the event is not counted. A
                                                            counter steps at the edge at which its event sets
                                                            its ``ERROR_STATUS`` bit, so the cycle of an event
                                                            is seen at the safety outputs
   =======================================================  ==================================================

5. Slice ports
==============

Every port of ``ime_slice`` is registered inside the slice, so one set of port
budgets holds for all eight placements. All ports are synchronous to ``clk``.

.. table:: Slice ports

   ==========================  =====  =====  =================================================
   Port                        Dir    Width  Description
   ==========================  =====  =====  =================================================
   ``clk``                     in     1      core clock
   ``rst_n``                   in     1      core reset, active low
   ``scan_en``                 in     1      scan shift enable
   ``scan_in``                 in     4      scan chain inputs
   ``scan_out``                out    4      scan chain outputs
   ``bank_enable``             in     1      bank access this cycle
   ``bank_write``              in     1      the access is a write
   ``bank_addr``               in     8      bank address
   ``bank_wdata``              in     144    ``{check[15:0], data[127:0]}``
   ``bank_rdata``              out    144    read word, 3 cycles after the access is driven
   ``lane_word``               in     144    row port word, before correction
   ``lane_load``               in     1      load the corrected word
   ``lane_load_stage``         in     1      load into staging (1) or reference (0)
   ``lane_load_row``           in     2      reference row
   ``lane_load_half``          in     1      half (0: positions 0 to 15)
   ``lane_shift``              in     2      0 none, 1 rotate left, 2 rotate right, 3 step
   ``lane_step_offset``        in     1      step inserts staging at offset ``16 - N``
   ``lane_compute``            in     1      form the candidates of this cycle's state
   ``lane_swap``               in     1      current takes the next current copy
   ``lane_cur_load``           in     1      load one row of the next current copy
   ``lane_cur_row``            in     2      row of the next current copy
   ``lane_cur_data``           in     128    16 pixels
   ``lane_sum``                out    104    sums, 3 cycles after the computed state
   ``lane_ecc_corrected``      out    1      the loaded word had a corrected error
   ``lane_ecc_uncorrectable``  out    1      the loaded word had an uncorrectable error
   ==========================  =====  =====  =================================================

5.1 Slice timing
----------------

Each input is captured by the slice's input register at the rising edge that
ends the cycle in which the top drives it. The lane controls and
``lane_word`` then act together, in the next cycle, as specified for the lane
input register in the Anteater-IME Design Specification, section 2.6. A bank
access driven in cycle ``t`` reaches the SRAM at the edge ending cycle
``t + 1`` and its word is on ``bank_rdata`` in cycle ``t + 3``. The sums of a
lane state formed in the cycle after ``lane_compute`` is captured appear on
``lane_sum`` 3 cycles later.

``lane_sum`` holds candidate ``k``'s left sum in bits ``26k + 12`` to ``26k``
and its right sum in bits ``26k + 25`` to ``26k + 13``. ``lane_ecc_corrected``
and ``lane_ecc_uncorrectable`` are valid in the cycle after the load and
cover both code words of the loaded word.

A ``lane_cur_load`` captured together with ``lane_swap`` writes the next copy
after the swap has taken the old one.

The slice's ``rst_n`` comes from the top's reset register, which is itself one
cycle behind the port. It is captured by the slice's reset register like the
other inputs, so the slice enters and leaves reset one cycle after the top's
core-domain units. The top's first bank access or lane command after a reset
is driven no earlier than the third cycle after ``rst_n`` is released, because
each comes from a top register that is held in reset until the first edge at
which the top's reset register reads high.
