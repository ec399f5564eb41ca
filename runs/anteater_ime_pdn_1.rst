.. ============================================================================
.. anteater_ime_pdn_1.rst : top grid trials on the floorplan of make signoff 3
.. ============================================================================

anteater_ime pdn 1
==================

Sign-off of the top in make signoff 3 failed drc in the grid and ir in the
band. Both were traced on that build's database and fixed in
``flow/pdn_anteater_ime.tcl`` at commit ``8ce1a4c``, with trials of the grid
stage on the floorplan of that build.

Via stacks
----------

The top's M5 straps join its M8 straps by stacked vias through M6 and M7.
pdngen filled each crossing (0.12 by 1.6 um) with an array whose V6 cuts
stood 34 nm apart, where the deck asks 45 (``V6.S.1-2-3``, 90,100 markers),
and the M6 pad of each stack was 1.57 um tall, where M6 may be at most
640 nm wide across its direction (``M6.W.2``, 1,410 markers). A cut pitch of
80 nm in both directions and at most eight rows of cuts keep the pads and
cuts legal. The trials counted the pads and measured the cut spacing in the
database after ``pdngen``; the deck itself runs only in sign-off.

.. table:: Via stacks from M5 to M8 (16,640 stacks)

   ===============================  ========  ==============  ===========
   Connect options                  V6 cuts   Closest V6, nm  M6 over 640
   ===============================  ========  ==============  ===========
   none (make signoff 3)            394,768   34              16,500
   cut pitch 0.08                   164,474   48              16,608
   cut pitch 0.08, 3 rows           24,960    48              0
   cut pitch 0.08, 8 rows           66,560    48              0
   ===============================  ========  ==============  ===========

The kept setting leaves four cuts a layer in each stack, against 24 before.
At the estimated 150 uA a stack in the slices this adds about 1 mV of drop,
which the next sign-off run will measure.

Band rail
---------

The ir run of make signoff 3 peaked at 26.9 mV (3.84%) on the band's first
VDD rail above the south row, at y = 130.41 um. The voltages along that rail
dipped between the channels and the spine, where it is fed, and every other
rail stayed within 3 mV::

    y = 130.41   x = 0: 0.6997   100: 0.6976   200: 0.6986   260: 0.6733   420: 0.6999
    y = 130.95   x = 0: 0.6999   100: 0.6977   200: 0.6986   260: 0.6975   420: 0.6999

The M5 straps stopped at the slices' 1 um halo and then at the next rail of
their net, so the VDD straps began at 130.927 um and missed that rail. With
a grid halo of 0.3 um around the slices, while the rows still keep 1 um, the
VDD straps begin at 130.387 um, and the grid gained 348 V2 cuts and 232
each of V3 and V4.

Not checked here
----------------

The drc deck, ir and the effect on routing were not run in these trials.
They are judged by the sign-off of make signoff 4.

Result
------

In make signoff 4 the drc deck found no grid marker, and the band's rail no
longer peaks. With the slices' power counted, the drop over the slices rose
from 1.57% to 1.72% on VSS, about 2 mV more than make signoff 3, and fails
the 1.5% limit on both supplies (runs/make_signoff_4.rst).
