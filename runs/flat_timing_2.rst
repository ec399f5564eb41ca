.. ============================================================================
.. flat_timing_2.rst : flat timing on sign-off's parasitics and budget reference
.. ============================================================================

Flat timing 2
=============

The flat timing of make signoff 4 failed with -152.3 ps of setup at SS from
``rst_n`` to ``bank_addr[49]``. Two faults of the run itself were fixed, and
the slice port budgets were tabled and checked from the same sessions. Every
session ran on copies of sign-off's layout and parasitics folders of make
signoff 4, both levels, at commit ``138f13e`` (``make flat-timing``, two
sessions at a time with 4 threads each).

Parasitics and netlists
-----------------------

The run read the flow's ``6_final.v`` and ``6_final.spef`` of each level, and
both corners read the same file. It now reads the netlist and the SPEF of
each corner that sign-off writes for each level (``layout/final.v`` and
``parasitics/CORNER.spef`` under ``build/signoff/NAME``), and a slice's SPEF is
read with ``read_spef -path`` for each instance, as before. On make signoff 4
the two netlists are the same files as the flow's, and the SPEF files differ
only in their date line, because the flow's routed database already carries
the cut resistances that sign-off's export lists (17.2 ohm on V1 to V3). This
fix changes no figure of this build.

Port budget reference
---------------------

The top SDC refers its port budgets to the register nearest the mean clock
arrival (``at_mean_arrival`` of sdc.tcl). The flat session took that mean
over every register of the flat design, slices included, so the reference at
SS was clocked late at 631.6 ps::

    888.9  888.9   clock clk (rise edge)
   -257.3 1520.5   clock network delay (propagated)
    178.0 1698.5 v input external delay

The top's sign-off times the slices as macros, and its mean is over the
top's own registers. sdc.tcl finds its registers with ``sta::all_registers``,
so the flat session now leaves out the slices' registers from that command
while the SDC is read. The register found is the one that the top's sign-off
names in both functional corners. The table lists it for each session, with
its mean and the mean over every register that the run took before.

.. table:: Reference of the top's port budgets, clk

   ========  ========================================  =========  ==============
   Session   Register                                  Mean, top  Every register
   ========  ========================================  =========  ==============
   func SS   ``u_merge_a.capture_sum[323]``            491.0 ps   592.9 ps
   func FF   ``u_result_queue.entry_key[167]``         302.1 ps   373.0 ps
   shift SS  ``u_merge_a.g_shape[2].group_key[19]``    493.7 ps   502.9 ps
   shift FF  ``u_merge_a.cost[385]``                   304.3 ps   310.6 ps
   ========  ========================================  =========  ==============

The late arrival at the reference moves from 631.6 to 521.8 ps at func SS,
and every path from an input port gains those 109.8 ps.

Results
-------

The figures before are those of make signoff 4, the figures after are from
this run.

.. table:: Flat timing before and after

   ======  ======  ============  ===========  ===========  ==========
   Mode    Corner  Setup before  Setup after  Hold before  Hold after
   ======  ======  ============  ===========  ===========  ==========
   func    SS      -152.3 ps     -42.5 ps     +15.4 ps     +10.7 ps
   func    FF      -2.6 ps       +72.7 ps     -20.1 ps     -20.1 ps
   shift   SS      -173.5 ps     -163.7 ps    +15.4 ps     +13.2 ps
   shift   FF      +1711.7 ps    +1718.7 ps   -20.1 ps     -20.1 ps
   ======  ======  ============  ===========  ===========  ==========

Setup TNS at func SS is -530.7 ps. The worst setup path at func SS is still
``rst_n`` into the top's ``bank_addr[49]`` register (-42.5 ps). The top's own
sign-off reads -43.3 ps at SS, on ``u_slice_b0/bank_rdata[65]`` to
``lane_word_a[65]``, which reads -32.0 ps flat.

The hold misses at FF (-20.1 ps, TNS -350.6 ps) run from the top's
``bank_addr`` registers into the slices' ``access_addr`` registers. The top's
register is clocked at 282.2 ps and the slice's at 435.8 ps::

    282.2  282.2   clock network delay (propagated)
    425.7          data arrival time
    435.8  435.8   clock network delay (propagated)
    -20.1          slack (VIOLATED)

The shift SS miss (-163.7 ps) is ``scan_en`` into the clock gate
``u_slice_b2/u_rdata_gate``, 4,969 ps from the port through 30 buffers of the
top and 7 of the slice. The flat shift session frees ``scan_en`` so that the
gated registers are timed, and the SDC gives it 5,000 ps. The shift sessions
of both sign-off runs hold ``scan_en`` at 1, so this path is timed by the flat
run alone.

Slice port budgets
------------------

A slice session for each mode and corner times the slice's port nets under
its own SDC, and the flat session times the same leaf pins in every instance.
Each figure is the slice budget moved by the difference between the two,
against the midpoint of the early and late arrival at the slice's reference
register (``u_lane.input_word[21]`` at func SS, as in the slice's sign-off).
The full table and its proposals are in flat_timing_2_budgets.rst, generated
by flow/slice_budgets.py. The check fails on 4,965 of 36,416 figures. Its
worst groups are listed below.

.. table:: Worst slice budget misses

   =========  =======================  =====================  =========  ========
   Session    Port group               Instance and pin       Flat       Budget
   =========  =======================  =====================  =========  ========
   func SS    bank_rdata, output -max  u_slice_b0 [53]        708.6 ps   533.3 ps
   func FF    bank_enable, input -min  u_slice_b1             -52.4 ps   0 ps
   func FF    lane_cur_data, -min      u_slice_b1 [83]        -47.6 ps   0 ps
   func FF    lane_word, input -min    u_slice_b1 [76]        -39.1 ps   0 ps
   shift SS   bank_enable, input -min  u_slice_b1             -70.9 ps   0 ps
   =========  =======================  =====================  =========  ========

The top's side of ``bank_rdata`` takes up to 175 ps more than its 533.3 ps,
which the flat paths absorb only where the slice's side is faster than its
own budget. The earliest arrival of most inputs falls before the slice's
clock, because the top's tree clocks its registers 134 ps (SS) and 94 ps
(FF) ahead of the slices' mean. The check was seen to
pass on the proposed budgets and to fail on a copy with the ``rst_n`` budget
tightened by hand from 438.7 to 430.0 ps.

Run time and memory
-------------------

Each session's run time and peak memory were measured with GNU time.

.. table:: Sessions

   ======  ======  ====================  ====================
   Mode    Corner  Slice session         Flat session
   ======  ======  ====================  ====================
   func    SS      21 s, 0.82 GB         456 s, 7.13 GB
   func    FF      22 s, 0.81 GB         464 s, 7.13 GB
   shift   SS      20 s, 0.66 GB         375 s, 7.09 GB
   shift   FF      21 s, 0.66 GB         387 s, 7.13 GB
   ======  ======  ====================  ====================

Open and unchecked
------------------

- Flat timing still fails in every session, and the slice budget check fails.
  The budgets were not rederived; the proposals assume no margin, because
  none is set.
- In shift, both sessions pick other reference registers than sign-off
  (``access_addr[3]`` in the slice against ``u_lane.input_word[21]``). The
  cause was not found. The top's mean differs by 2.7 ps at SS.
- The budget figures split the clock's early and late spread evenly and leave
  out reconvergence pessimism. An output's figure is taken at the slice's
  port driver, so a load beyond the slice SDC's 5 fF is charged to the top's
  side only through the required time.
- Pins untimed in one session are listed in the table file and not checked:
  ``scan_out`` and ``scan_in`` setup in func (false paths of the top SDC),
  engine B's ``lane_ecc_corrected``, which reaches no timed endpoint, and in
  shift the slice outputs behind clock gates and ``scan_en``, which the
  slice session does not time with ``scan_en`` at 1.
- The slice session does not check its own parasitic annotation. The TT
  corner was not run. Paths through the SRAMs rest on their typical-only
  view and are estimates. None of the worst paths above crosses an SRAM.
