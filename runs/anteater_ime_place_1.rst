.. ============================================================================
.. anteater_ime_place_1.rst : first placement of the top
.. ============================================================================

anteater_ime placement 1
========================

The top was placed at commit ``cd3a6a5`` (``make report-anteater_ime``) with
the slice's LEF abstract and Liberty models written from its placed database.
The outline is 425.52 by 319.14 um, with a band of 50.76 um between the slice
rows and a spine of 11.88 um.

.. table:: Placed top

   ===========================  ==============
   Figure                       Value
   ===========================  ==============
   own cells, taps included     48,345
   scan flip-flops              9,934
   clock gates                  32
   setup WNS, TNS at SS         +1.9, 0 ps
   setup WNS at FF              +101.3 ps
   worst hold at FF             +6.0 ps
   global-route overflow        1,351
   SLVT share                   0%
   ===========================  ==============

The worst setup path of ``clk`` runs from ``rst_n`` through its fan-out to the
bank access register. The slice's timing comes from a model of the placed
slice with ideal clocks and the SRAMs' typical-only view, so the top's slack is
an estimate.

The global route does not close::

    Layer  Resource  Demand   Usage   Max H / Max V / Total Overflow
    M2     707481    344996   48.76%  2 / 0 / 257
    M4     718917    399711   55.60%  2 / 0 / 270
    M6     1455411   330241   22.69%  3 / 0 / 822
    Total  6982134   1742477  24.96%  8 / 1 / 1351

Of the overflow, 819 is horizontal in the band, where the crossbar's
8 x 144 bank words, the 8 x 144 lane words, the write bus, both current-row
buses and the 8 x 104 lane sums meet. Most of the rest lies over the slices,
in global-route cells where the M5 to M8 via stacks of the power grid leave no
horizontal capacity. The band must grow beyond its first estimate of 50 um,
and the grid over the slices must leave M6 tracks free. The next floorplan
derives the band height from this demand.

Not run: clock tree, routing, sign-off other than the early run, which passed
lock, placement, sdc, constrained and exceptions on this database.
