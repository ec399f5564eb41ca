.. ============================================================================
.. make_signoff_9.rst : the top with its reset register and scan-enable tree
.. ============================================================================

make signoff 9
==============

``make signoff`` at commit ``7412813`` on make signoff 8's build folder,
started at 15:22. The slice's stages were up to date. The top was rebuilt
from synthesis, because its RTL changed.

Changes
-------

The worst paths of make signoff 8 set the changes. Each names the report
that called for it.

.. table:: Changes against make signoff 8

   ============================  =============================================  ==========================================
   Change                        Reason                                         Commit
   ============================  =============================================  ==========================================
   Top reset register            setup -63.2 ps at SS, ``rst_n`` to the         ``918bfc5``
                                 refill gates' enables, which are clocked
                                 122 ps before the registers' mean (run
                                 anteater_ime signoff 8)
   Slices on that register       flat setup -96.1 ps, ``rst_n`` through six     ``7412813``
                                 top buffers to ``u_slice_a2/reset_n``
                                 (run flat timing 3)
   Scan-enable tree              flat shift setup -634.8 ps: 30 repair          ``62d69f0``
                                 buffers in series from the port to
                                 ``u_slice_b2`` (run flat timing 3)
   Slew repair in the closing    15 pins over the slew margin on make signoff   ``62d69f0``
   rounds of global route        8's global-route database, worst
                                 ``place16336/A`` at 466 ps
   Delay cell at an endpoint     hold -5.6 ps at global route on make signoff   ``62d69f0``
                                 8's database (run anteater_ime grt 14)
   ============================  =============================================  ==========================================

The reset register makes the core domain leave reset one cycle later, so
``refill_ready`` and ``mb_ready`` rise in the second cycle after ``rst_n`` is
released (Anteater-IME Design Specification, section 5.2). The bench was
changed to match (``2d3589b``). Its new check fails on the design before the
change (``workload`` and ``reset_short``: ``refill_ready`` high in the first
cycle after the core reset). On the new RTL the nine runs pass with 544
cycles a macroblock, and so do four-state and the top's smoke test. A side
run of sign-off's function checks (lock, design, bench, coverage, mutants)
passed, with four survivors in this draw (runs/mutants_3.rst).

Trials ahead of the build
-------------------------

Both trials ran at 4 threads in sessions of their own on make signoff 8's
databases.

- anteater_ime cts 11: the scan-enable section of the clock-tree stage on
  make signoff 8's tree database. It removed 228 repair buffers and built
  512, 32 and 2 buffers over 10,283 loads. From the port to
  ``u_slice_b2/scan_en`` the placement estimate went from 3,718 to 512 ps.
  The first version placed each group's buffer with ``insert_buffer``, which
  re-estimated the port buffer's net of 10,000 loads each time and had not
  finished its first level after ten minutes, so the stage builds the tree in
  the database instead.
- anteater_ime grt 15: ``repair_design -max_wire_length 120`` on make signoff
  8's global-route database, aimed at the long wires of the top's slews
  (nets of 90 to 123 um in the band, driven by BUFx3 cells). It inserted
  1,225 buffers on 1,212 nets and took setup from -8.3 to -54.2 ps, so it
  was dropped. The same run found 15 slew violations that the stage's own
  repair had left, which is why the closing rounds now repair slews.

Top: clock tree and global route
--------------------------------

Placement ended at +0.29 ps. The tree stage removed scan_en's 229 repair
buffers and built 512, 32 and 2 buffers over 10,299 loads, and ended at
-1.52 ps setup and +3.73 ps hold after 829 hold buffers. The global route
had no overflow. Its closing rounds read::

    grt_close: round 1, setup -8.65 ps, hold -3.45 ps
    grt_close: round 1, 18 slew violations
    grt_close: round 1, 4 endpoints within the hold margin, 4 delay cells at their pins
    grt_close: round 2, setup -1.65 ps, hold 4.58 ps
    grt_close: round 2, 0 slew violations
    grt_close: round 3, setup 0.81 ps, hold 5.04 ps
    grt_close: 470 clock nets set to the default rule

Top: detailed route and repair
------------------------------

The route ended with 0 violations after 17 passes in 1 h 34 min at 12
threads (peak 20.0 GB), as make signoff 8's did. The first passes left
32,703, 8,828, 7,564, 538 and 111 violations, against 33,961, 9,882, 8,889,
895 and 246. Wire 966,840 um, 727,599 vias.

The threshold swaps on the routed database (102 cells) took the flow's setup
from -55.5 to -11.5 ps at SS. The final report reads hold -1.6 ps at FF and
87 slew, capacitance or fanout misses.

.. table:: Top, make signoff 8 against make signoff 9

   ===============================  ================  ================
   Figure                           make signoff 8    make signoff 9
   ===============================  ================  ================
   Global route, setup and hold     +0.14, -5.6 ps    +0.81, +5.04 ps
   Sign-off setup at SS             -63.2 ps, 29      -9.6 ps, 3
   Sign-off hold at FF              +2.9 ps           -1.6 ps, 2
   Slews over 320 ps at SS          58                82
   Worst slew at SS                 453.9 ps          439.3 ps
   ===============================  ================  ================

The reset paths are gone from the worst paths: ``rst_n`` to
``s_axi_bresp[1]`` now has +56.7 ps. The worst setup path runs from
``refill_data[48]`` through its port buffer and 126 um of wire to
``refill_code[48]``, whose clock arrives 80 ps before the registers' mean
(-9.6 ps). The hold misses are ``s_axi_wdata[12]`` into
``u_axi_registers.write_data[12]`` (-1.6 ps).

Slews after routing
-------------------

Every one of the 82 pins was under the global route's slew margin when that
stage ended. On the same nets the global-route estimate of make signoff 9's
database (``5_grt.odb``, timed in a session of its own) gives 1.36 to 1.96
times less slew than sign-off's extraction of the routed wires, 1.43 on
average. The nets are long wires in the band (90 to 145 um) and port wires
through the channels between the slices (126 to 191 um)::

    place18832/A   routed 439 ps   global route 254 ps   net11     2 pins  1 x 179 um
    place18694/A   routed 395 ps   global route 202 ps   net18688  4 pins  19 x 183 um
    output362/A    routed 382 ps   global route 238 ps   net15202  2 pins  24 x 156 um
    _58517_/A1     routed 359 ps   global route 252 ps   net16457  5 pins  125 x 18 um

81 of the 82 stood over 200 ps at global route, and all over 190 ps. A
margin of 40% at global route (a target of 192 ps) would have taken 81 of
them.

Sign-off
--------

- Slice (run ime_slice signoff 9): ``SIGNOFF FAIL ime_slice``, 27 passed,
  failed gatesim (0 of 16). The slice's layout is make signoff 8's, and
  every other check gives make signoff 8's figures (setup +5.6 ps, hold
  +7.2 ps). Gate simulation failed at cycle 2 of every run that starts its
  registers at ones or at random values: the bench expected the core's
  safety outputs cleared one edge after the first edge that samples
  ``rst_n`` low, so it assumed that the top's reset register powers up at 0.
  The bench now assumes no power-up value (``4f1ac91``), and a side run of
  ``signoff run signoff/ime_slice.toml --only gatesim`` passes 16 of 16 on
  this build. The slice's verdict waits for a whole run.
- Top (run anteater_ime signoff 9): ``SIGNOFF FAIL anteater_ime``, 25
  passed; failed gatesim (0 of 18, the same bench assumption), levels (the
  slice's report says FAIL) and record (``runs/signoff.csv`` held make
  signoff 8's setup, now this run's); open slack and electrical. With the
  fixed bench, ``signoff run signoff/anteater_ime.toml --only gatesim`` on
  this build passes 18 of 18.

  ======================  ===========================================
  Check                   Result
  ======================  ===========================================
  setup, func SS          -9.6 ps on 3 of 23,820 endpoints
  hold, func and shift    -1.6 ps at FF on 2 endpoints
  shift setup at SS       +1,626.8 ps
  slew at SS, TT, FF      82, 58 and 48 pins over 320 ps
  drc                     0 violations (291 of 1,452 windows, 59 min)
  ir                      1.04%
  power                   235.2 mW (estimate, typical-only SRAM model)
  clocks                  16 of 16
  bench, mutants          pass, 544 cycles a macroblock
  ======================  ===========================================

Own checks
----------

- ``make check-final-ime_slice`` and ``make check-final-anteater_ime``:
  ``CHECK PASS``.
- ``make read-latency``: 5 cycles from every bank to engine A and 7 to
  engine B, on the synthesized and on the routed netlists.
- ``make fourstate``: ``FOURSTATE PASS``. ``make scan``: ``SCAN PASS`` at
  both levels.
- ``make flat-timing`` (run flat timing 4): ``FLAT FAIL``.

  ==========  ====================  ====================
  Mode        SS setup / hold ps    FF setup / hold ps
  ==========  ====================  ====================
  func        -22.5 / -12.0         +98.3 / -2.0
  shift       +1,626.8 / -12.0      +1,806.6 / -2.0
  ==========  ====================  ====================

  The scan-enable tree took shift setup from -634.8 to +1,626.8 ps, and the
  slices' reset from the top's register removed the -96.1 ps reset path.
  The worst setup path now runs from ``lane_cur_data_a[17]`` through three
  BUFx2 repeaters and the slice's two input hold buffers into
  ``u_slice_a0``. The worst hold path runs from ``u_slice_b1/lane_sum[37]``
  into ``u_merge_b.capture_sum[141]``. In both the slice's registers are
  clocked 119 to 132 ps before the top's at SS (576.5 and 591.6 against
  695.4 and 723.5 ps), which the top's tree, balanced to the slice's
  global-route view, does not see.
- Unit tests: all seven pass.
- ``make handoff``: views of both levels, read back on the hand-off
  netlists and SPEF against sign-off's slack: ``READBACK PASS``.

Found after the build
---------------------

One further independent review of the reset register, given the
requirements and the change, found one fault (review finding R18): a write
of ``INJECT`` or ``COMMAND`` accepted before a core reset that ends in the
``clk`` cycle before its strobe was dropped by the core's units and answered
OKAY. The fix (the write response samples the top's reset register,
``addfab4``) and its bench case (``ba31982``) come after this build and
need a rebuild of the top from synthesis. On the fix, the bench's new case passes and fails on this
build's RTL (``reset_short``: ``response 00, expected 10``).

Not done
--------

The routed repair with slew buffers (``TOP_ECO_ROUTE=1``) was not run. It
costs a second route of about 1 h 34 min, and the next build starts from
synthesis anyway for finding R18. That build also takes a slew margin of
40% at global route (``3b4616e``). The slice budgets were not rederived.
