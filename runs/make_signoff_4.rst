.. ============================================================================
.. make_signoff_4.rst : fourth build, both levels to GDS and sign-off
.. ============================================================================

make signoff 4
==============

The build folder of make signoff 3 was kept, and the stages reran where their
inputs had changed. The slice's synthesis to global route matched their
stamps and were kept. Everything from the slice's detailed route on, and the
whole top, was built again. The stages of ``make signoff`` ran in four
invocations, so that the flow changes of this session could land before the
stages that read them: the slice's detailed route (from 23:34), the top to
its detailed route (from 23:58, at commit ``d445d04``), the slice's repair to
its views and GDS, then ``make -j2 routed abstract``. All stages were built
from the flow of commit ``d3c2a5f``. The slice's sign-off ran beside the
top's repair, and the top's sign-off beside the own checks, on commit
``30dbb76``, whose bench adds the ``ecc_single`` search of run mutants 2. The
last sign-off ended at 03:40.

Changes since make signoff 3, each proven on that build's databases first:

- The top's grid stacks keep V6 cuts 80 nm apart in at most eight rows, and
  its M5 straps stop 0.3 um from a slice (run anteater_ime pdn 1).
- Slice abstracts leave out the threshold implants, so that all three of
  them agree (sign-off ``macros`` of the top).
- The slice splits its long clock leaves inside its repair's incremental
  route, and extraction follows the route stage's database write.
- Both levels swap threshold voltages on their last routed database, for
  setup, for pins near the slew limit and for hold, and the top's repair
  reads the routed slice's views.
- The floorplan check orders the south pins by their centres.

.. table:: Outcome

   ================  =====================================  ==========================
   Level             Sign-off                               Open after the stale rows
   ================  =====================================  ==========================
   ime_slice         FAIL, 23 passed                        electrical
   anteater_ime      FAIL, 19 passed                        slack, clocks, electrical,
                                                            levels, ir (rerun)
   ================  =====================================  ==========================

Every other check that failed did so only because its pending row from make
signoff 3 was left with nothing under it: routing, lvs, parasitics and setup
of the slice, and macros, routing, drc, lvs, parasitics and ir of the top.
The top's ``record`` failed on figures recorded from make signoff 3. The
pending list was rewritten from these runs, and the slice's sign-off was run
again on it (below).

ime_slice
---------

The detailed route ended with 0 violations after 63 minutes. The repair then
split three clock leaves, changed 415 cells, routed again (-9.8 ps), added 15
delay cells and resized 3 cells on the routed parasitics, routed a second
time (-8.1 ps, hold +5.6 ps), and swapped 34 cells on that database: 8 for
setup, 4 drivers of slow pins and 22 cells on hold paths. The repair took
2 h 27 min, most of it in the two routes.

.. table:: Slice, flow against sign-off

   ==========================  ===================  ===================
   Figure                      Final report         Sign-off
   ==========================  ===================  ===================
   Setup at SS                 +5.2 ps              +5.2 ps
   Hold at FF                  +6.3 ps              +7.6 ps
   Router violations, opens    0                    0 (routing, lvs)
   Power at TT                 n/a                  26.3 mW (estimate)
   IR drop VDD, VSS            n/a                  0.24%, 0.38%
   Cells, utilization          43,956, 54.8%        n/a
   ==========================  ===================  ===================

Only the slews fail: 17 pins over 320 ps at TT and 22 at FF, worst
339.7 ps at FF on ``_37843_/A2``. The flow read none over 300 ps, where its
slew swap begins. Sign-off's extraction sets the cut resistances itself
(17.2 ohm for V1 to V3, 11.8 for V4 and V5), and the flow's extraction takes
them from the technology LEF, so the flow sees lower slews on nets with many
vias. The mutants check passes with 30 of 30 and 15 of 20 control mutants
caught. Coverage is 100% of lines and branches.

anteater_ime
------------

Placement took 5 minutes and ended at +2.8 ps. After the clock tree, the
repair started at -270 ps (-187 in make signoff 3) on the clock-gate enables,
ended at -74.4 ps, and hold repair added 7,873 buffers to reach its 15 ps
margin (119 in make signoff 3). Global route had no overflow and -35.6 ps.
The detailed route ended with 0 violations after 1 h 42 min. The routed top
read -97.8 ps of setup and -20.9 ps of hold in the flow, and 1,077 swaps took
it to -43.3 ps and -13.2 ps at FF.

.. table:: Top, sign-off

   ==========================  ========================  ====================
   Check                       make signoff 3            make signoff 4
   ==========================  ========================  ====================
   Setup at SS                 -10.2 ps                  -43.3 ps, 31 ends
   Hold at FF                  -45.0 ps                  -10.4 ps, 35 ends
   Routing, lvs, parasitics    147 open nets             pass
   drc                         959 M2.S.6, 90,100 V6     pass
   IR drop VDD, VSS            3.84%, 1.57%              1.63%, 1.72% (rerun)
   Clock pins over 60 ps, TT   8, worst 85.0 ps          16, worst 159.2 ps
   Data slews over 320 ps, SS  35, worst 396.8 ps        36, worst 518.0 ps
   macros                      SLVT obstructions         pass
   Power at TT                 234.3 mW                  235.6 mW (rerun,
                                                         estimate)
   ==========================  ========================  ====================

The worst setup path leaves ``u_slice_b0/bank_rdata[65]`` 562 ps after the
clock edge and crosses the band to ``lane_word_a[65]`` through the crossbar::

    378.4  378.4   clock network delay (propagated)
    562.1  940.5 ^ u_slice_b0/bank_rdata[65] (ime_slice)
    ...
     45.4 1336.1 ^ _56224_/Y (XOR2x2_ASAP7_75t_SL)
                   -43.3   slack (VIOLATED)

The worst hold miss at FF runs from ``scan_in[9]`` to
``u_slice_a2/scan_in[1]``. The swaps cannot add delay, so they mend hold only
through a slower threshold: 448 cells were slowed, and the flow's hold went
from -20.9 to -13.2 ps.

The clock slews come from the gated tree of ``u_refill.head_clock``. The
tree builder gave its 147 registers no leaf buffers, and their average wire
from the tree is 82.2 um (22.6 um on ``u_merge_b.running_clk``, which has 16 leaf
buffers). In make signoff 3 the same tree drove registers 80 um from its
last buffer.

Own checks
----------

.. table:: Own checks on this build

   =====================  ======  ============================================
   Check                  Result  Figure
   =====================  ======  ============================================
   check-final-ime_slice  FAIL    utilization 54.8%, target 53.0 to 54.0%
   check-final top        PASS    every floorplan, pin and scan target
   read latency           PASS    every bank gives the same count
   four-state             PASS
   scan                   PASS    every chain of both levels
   flat timing            FAIL    func SS setup -152.3 ps, FF hold -20.1 ps
   =====================  ======  ============================================

The worst flat path runs from ``rst_n`` to ``bank_addr[49]``. The flat run
refers the input budget to a mean clock latency of 631.6 ps, against 491.0 ps
in the top's own run, so its input paths lose about 140 ps that the top's
sign-off does not charge. The flat FF hold misses (-20.1 ps) are from the
top's registers into the slices.

Rerun of the slice's sign-off
-----------------------------

With the rewritten pending list, the slice's sign-off was run again on the
same build and commit, with ``--record``, and ended open on its slews alone::

    SIGNOFF OPEN ime_slice (not signed off): 26 passed; open: electrical

Its figures, and the top's from a run of its placement, size, slack, power,
design and bench checks with ``--record``, are those of ``runs/signoff.csv``.

The top's sign-off was run again on the rewritten pending list, from 04:08
to 04:38::

    SIGNOFF FAIL anteater_ime (not signed off): 24 passed; failed: ir, record;
      open: slack, clocks, electrical, levels

The slice's run now said OPEN on the same GDS, so each slice copy counted
with its own run's power: 235.6 mW in all, where the first run counted the
top's 25.2 mW alone. With that current the static drop is 1.63% on VDD and
1.72% on VSS, worst over the slices (11.4 mV at ``u_slice_a2``, 12.0 mV at
``u_slice_b0``), against 1.5%. In make signoff 3, at 234.3 mW, VSS read
1.57%, so the stacks of four cuts a layer into the slices cost about 0.15%
there, while the band's rail miss (3.84% on VDD) is gone. The slices are fed
only where an M8 strap crosses one of their M5 straps. ``ir`` went on the
pending list, and ``record`` failed on the power figure recorded from the
first run, which was recorded again from a run of the power check.
