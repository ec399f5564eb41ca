.. ============================================================================
.. extraction_correlation_1.rst : flow and sign-off parasitics and slews
.. ============================================================================

correlation 1
=============

The routed databases of make signoff 4 (``build/ime_slice/6_final.odb`` and
``build/anteater_ime/6_final.odb``) were copied with sign-off's SPEFs and
logs, and timed in trial sessions at 4 threads with the platform, settings
and constraints of commit ``c1c50a8``. On the slice, the flow saw no slew
over 300 ps where sign-off found 22 pins over 320 ps, and the first part
finds why. The second part locates the nets of the top's 36 slew pins and
16 clock pins.

Slice parasitics
----------------

The slice was extracted three times, each as ``flow/final.tcl`` does after
``prepare_design``: (a) with the database as it stands, (b) with sign-off's
cut resistances set first (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8
and V9 6.3 ohm) and, as a control, (z) with every cut at 0 ohm. Apart from
the ``*DATE`` line, the three SPEFs, the flow's own ``6_final.spef`` and
sign-off's ``SS.spef`` are the same file (``diff`` prints nothing). The top's
``6_final.spef`` is also the same as sign-off's.

Two things make them equal. ``prepare_design`` sources the platform's
``setRC.tcl``, whose ``set_layer_rc -via`` writes the resistance into the
technology's cut layers, and ``write_db`` keeps it. Read back from the
routed slice, the cuts stand at sign-off's values except V9, which no signal
wire uses::

    technology LEF: V1=0.0 V2=0.0 ... V8=0.0 V9=0.0
    after read_db:  V1=17.2 V2=17.2 V3=17.2 V4=11.8 V5=11.8 V6=8.2 V7=8.2 V8=6.3 V9=0.0

Beyond that, run (z) shows that the extractor takes no resistance from the
cut layers at all. The rule file has no via entry and the technology LEF's
vias carry no resistance, so vias count as 0 ohm in the flow's extraction
and in sign-off's alike. Setting the cuts again in ``flow/platform.tcl``
therefore changes no extracted figure.

Slice slews
-----------

The difference is in how the flow reads the SPEF. Its timing sessions
(``flow/eco.tcl``, ``flow/eco_swap.tcl``, ``flow/report_final.tcl``) define
the corners SS and FF and call ``read_spef`` once, without ``-corner``. The
SS corner then holds the SPEF, but the FF corner holds less wire
capacitance: 19.08 fF at minimum and 17.90 fF at maximum on ``net7063``,
where the SPEF gives 25.21 fF. Where the FF values come from was not traced.
Read once for each corner (``read_spef -corner FF``), the same session gives
sign-off's figures exactly. Sign-off times each corner in a session of its
own. The flow never times TT.

The table below gives the worst sink of each net. Resistance and capacitance
are those of the SPEF, so they hold for (a), (b) and sign-off (c) alike. The
slews of (a), (b) and (c) were timed with one ``read_spef -corner`` for each
of SS, TT and FF. "FF, flow" is the FF corner of a session set up as the
flow's, with the wire capacitance that this corner holds.

.. table:: Slice nets, worst sink

   ==========================  ==================  =====  ======  ======  =====  =====  =====  =====  ========  =========
   Net                         Driver              Loads  R ohm   R to    C fF   SS ps  TT ps  FF ps  FF, flow  FF, flow
                                                                  sink                                ps        wire fF
   ==========================  ==================  =====  ======  ======  =====  =====  =====  =====  ========  =========
   net7063                     BUFx16f, SLVT       96     10,281  3,654   25.21  317.4  323.3  339.7  305.9     19.1-17.9
   net3126                     BUFx6f, SLVT        106    11,584  3,520   28.38  314.2  304.3  311.2  279.0     21.4-20.6
   net3134                     BUFx10, SLVT        48     9,304   3,779   31.66  293.8  291.6  303.6  275.3     25.3-25.0
   net3958                     BUFx3, LVT          36     2,999   1,134   6.06   143.3  106.5  90.0   79.1      2.0-1.7
   net1800                     BUFx6f, LVT         4      3,244   3,099   20.50  119.6  110.8  108.2  103.8     20.1-19.9
   clknet_4_4__leaf_rdata_clk  BUFx12, LVT         7      776     504     2.51   16.8   12.4   10.6   10.0      1.8-1.9
   net5486                     HB2xp67, RVT        1      117     117     0.21   24.5   15.8   11.4   10.9      0.15
   bank_addr[0]                port (BUFx2)        1      171     171     0.27   11.7   7.7    5.7    5.5       0.21
   ==========================  ==================  =====  ======  ======  =====  =====  =====  =====  ========  =========

The next table counts the pins and ports whose slew exceeds 300 ps and
320 ps at each corner. The counts over 320 ps equal sign-off's.

.. table:: Slice pins over 300 and 320 ps

   ==============================  ===========  ===========  ===========  ==========
   Session                         SS           TT           FF           Worst FF
   ==============================  ===========  ===========  ===========  ==========
   (a), (b), (c), one per corner   57, 0        51, 17       77, 22       339.7 ps
   Flow's SS and FF session        57, 0        not timed    20, 0        305.9 ps
   Sign-off                        0 over 320   17 over 320  22 over 320  339.7 ps
   ==============================  ===========  ===========  ===========  ==========

Every pin over 320 ps, at TT and at FF, is a load of ``net7063``. It is
driven by ``load_slew7068`` (BUFx16f, SLVT), whose own output slew is
9.8 ps at FF, and has 96 loads (AO22, AND2, OA211) over an area of about 19
by 18 um, with 3.65 kohm from the driver to ``_37843_/A2``. The slew is made
on the wire, and input capacitance is higher at FF (33.9 to 47.9 fF over the
96 pins) than at SS (28.8 to 40.4 fF), so FF is the worst corner. A faster
driver cannot help, so the net's loads must be split among more drivers.
``net3126`` (106 loads) comes within 9 ps of the limit at FF.

Hold at FF in the flow's sessions also uses the lower FF wire capacitance.
The slice's final report read +6.3 ps where sign-off read +7.6 ps, and the
top's -13.2 ps where sign-off read -10.4 ps. These differences were not
traced path by path.

Top slew nets
-------------

None of the 36 pins' nets runs over a slice. Every route stays in the band
between the two slice rows (y 129.3 to 194.7 um) or in the spine (x 210.1 to
222.0 um), where standard cells stand, so a repeater can be placed along
each of them. The routes were measured from the final DEF, the slews and
capacitances from sign-off's SPEF read for each corner. "Estimate" is the
worst sink slew at SS on the global-route parasitics of ``5_grt.odb``, read
as the stage left it.

.. table:: Top nets of the 36 slew pins at SS

   ============================  ====  ==========  ========================  =======  ============  ========  ========  =========
   Group (nets)                  Pins  Sign-off    Driver and route          Length   Layers        Estimate  Wire fF   Wire fF
                                       SS ps                                 um                     ps        estimate  extracted
   ============================  ====  ==========  ========================  =======  ============  ========  ========  =========
   Engine B current rows         7     323 to 355  INVx3 or BUFx3 in the     255-278  M4 to M6      220-295   45-49     51-61
   (lane_cur_data_b[0, 1, 4, 9,                    band to four engine B
   36, 46, 87])                                    slices
   Engine B lane word            1     322         INVx1 in the band to      88       M2 to M6      261       16        19
   (lane_word_b[164])                              u_slice_b1
   Crossbar, engine B banks to   16    325 to 518  BUFx3 to BUFx5 at x 258   163-226  M2 to M4,     222-462   29-39     35-47
   lane_word_a muxes (net15998,                    to 316, four AO221 at x            58 to 218
   15326, 16021, 15643)                            115 to 150, along the              vias
                                                   band
   Refill data (net17970,        2     422         BUFx16f at the south      236      M3 to M5      361       41        49
   refill_data[102])                               edge, up the spine to
                                                   tail_entry[102]
   Result valid and reset        1     416         BUFx6f at the south       182      M3 (177 um)   241       28        37
   (net13383)                                      edge, up the spine to
                                                   an AND4
   Macroblock inputs             5     326 to 378  port (BUFx2) or input     131-168  M3 or M5      216-235   20-28     27-38
   (mb_data[121], [105], net83,                    buffer at the edge, up
   net63, net39)                                   the spine
   Result outputs                3     323 to 335  band to an output buffer  170-203  M5 or M7      170-227   28-30     38-48
   (res_data[20], net14603,                        at the edge, or an
   net14596)                                       output buffer 202 um
                                                   from its port
   Engine A write data           1     322         BUFx3 at x 266 to a       166      M2 to M4,     242       29        37
   (net14749, bank_wdata[14])                      BUFx3 at x 136                     128 vias
   ============================  ====  ==========  ========================  =======  ============  ========  ========  =========

All are data nets except ``net13383``, whose cone holds ``rst_n`` and the
``res_valid`` register. No clock-gate enable and no scan net is among them.
At TT the 16 pins are those of the crossbar (12), the refill net (2),
``net13383`` and ``input26/A``. At FF the 11 pins are those of ``net16021``
and ``net15643``, the refill net and ``net13383``. These slews are made on
the wire and change little from SS to FF (518 to 489 ps on ``_57120_/B1``).
The engine B drivers' slews are made by the driver and fall to about 137 ps
at FF.

The repair at global route (``repair_design -slew_margin 20``) aims at
256 ps, and the estimate shows three ways in which it missed:

- The stage repairs timing after ``repair_design`` and never repairs slews
  again. Its setup repair removed 21 buffers, among them ``place16028``,
  ``place16005`` and ``wire17978``, which in ``5_cts.odb`` stood between
  the drivers of ``net16021``, ``net15998`` and ``net17970`` and their far
  loads. At the end of the stage the estimate had 33 pins over 320 ps, with
  ``net16021`` at 462 ps and ``net17970`` at 361 ps. Run again on
  ``5_grt.odb``, ``repair_design`` put a buffer on each of these three nets
  and left no pin over its target. The stage was also run again from
  ``5_cts.odb`` at 4 threads, with a report after each step. There the setup
  repair (22 buffers removed) kept those three buffers, and the stage ended
  with no pin over 320 ps in the estimate, so the outcome depends on the
  thread count.
- On the other nets the estimate was below the target, and the routed wire
  is heavier. Extracted wire capacitance is 14 to 72% above the estimate,
  and long vertical runs on M3 in the spine (177 um on ``net13383``) and the
  zigzag of the crossbar nets over M2 to M4 add resistance. The estimate's
  resistance was not compared net by net.
- The engine B current-row drivers read 262 to 295 ps in the estimate, over
  the target, and ``repair_design`` visited them without a change. Why was
  not traced. The top's repair on the routed database swaps thresholds
  only. Its hold swaps slowed ``place14434`` (BUFx3 from LVT to RVT), which
  then read 340 ps, and ``_49853_`` to ``_49899_`` stayed RVT.

The macroblock input ``mb_data[121]`` reaches its input buffer 130 um up the
spine, and ``output360`` stands 202 um from its port ``res_data[20]``. These
buffers sit where the placer put them, far from their pins.

The slice pins of the engine B current rows read 440 to 465 ps at SS
(``u_slice_b0/lane_cur_data[0]`` 465.4 ps). The slice's Liberty views give
no ``max_transition``, so neither the repair nor sign-off checks a slice
pin. The slice's own sign-off times its ports with a BUFx2 driving them.

Top clock pins
--------------

The 16 clock pins over 60 ps at TT are registers of the refill block on four
leaf nets, two of ``u_refill.head_clock`` and two of ``u_refill.tail_clock``.
Each leaf buffer (BUFx12) stands in the band at about (240, 144) um, and the
registers stand 30 to 86 um to the west and about 35 um higher, at y 177 to
182 um. The table lists the four leaves.

.. table:: Top clock leaves over 60 ps at TT

   =====================================  ==========  ======  =========================  ======  ======  ============
   Leaf net                               Pins over   Length  Layers um                  R to    C fF    Worst TT ps
                                          60 ps       um                                 sink
   =====================================  ==========  ======  =========================  ======  ======  ============
   clknet_4_5__leaf_u_refill.head_clock   5           145     M2 40, M3 58, M4 47        4,160   28.78   159.2
   clknet_4_4__leaf_u_refill.head_clock   3           106     M2 21, M3 37, M4 48        2,978   20.69   100.4
   clknet_4_5__leaf_u_refill.tail_clock   5           130     M2 19, M3 42, M4 68        3,548   26.25   145.2
   clknet_4_4__leaf_u_refill.tail_clock   3           120     M2 13, M3 51, M4 56        3,247   23.38   102.8
   =====================================  ==========  ======  =========================  ======  ======  ============

The leaf buffers drive their nets with 12 to 15 ps at TT, so the slew is made
on the wire. The tree was built with the clock wire taken at M5's
resistance (``prepare_design``), and the routes are 47 to 68% on M2 and M3.
The clock leaf split runs in ``flow/eco.tcl``, which the top's repair does
not run, so nothing after the tree splits these leaves. A second leaf buffer
can stand in the band near (180, 180) um.

Unchecked
---------

- Where the FF corner's lower wire capacitance comes from, when the SPEF is
  read once into a session of two corners.
- Why ``repair_design`` left the engine B current-row drivers over its
  target.
- Vias count as 0 ohm in both extractions, so both read low on nets with
  many vias. By how much was not measured.
- The slew at the slice's input pins at the top, which no check reads.
- The rerun of the global-route stage ran at 4 threads, where the stage
  runs at 8, and took other repair moves, so it shows the steps of that
  run and not of make signoff 4.
- No repair was tried on these databases, so no figure after a fix is
  given.
