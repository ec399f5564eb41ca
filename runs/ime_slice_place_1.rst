.. ============================================================================
.. ime_slice_place_1.rst : first placement of the slice
.. ============================================================================

ime_slice placement 1
=====================

The slice was taken through floorplan, power grid and placement with the
project's scripts at commit ``cd3a6a5`` (``make report-ime_slice``), on 8
threads. Scan flip-flops replace every flip-flop at the floorplan, and the 4
chains of 975 flip-flops are stitched by location after global placement.

.. table:: Placed slice

   ===========================  ==============
   Figure                       Value
   ===========================  ==============
   cells, taps included         39,672
   taps                         1,734
   scan flip-flops              3,900
   clock gates                  22
   utilization                  50.4%
   setup WNS, TNS at SS         +17.7, 0 ps
   input ports, output ports    +84.7, +84.4 ps
   setup WNS at FF              +197.6 ps
   worst hold at FF             -12.7 ps
   global-route overflow        0
   SLVT share                   0%
   ===========================  ==============

The worst setup path runs from the reference register through the
absolute-difference array into the first carry-save level of the sum
reduction::

    Startpoint: u_lane.g_reference_row[0].step_source[90]$_DFF_P_
    Endpoint: u_lane.g_sum[5].g_level[3].g_column[2].g_adder[0].a$_DFF_P_
                                  17.7   slack (MET)

The hold misses are at the SRAM inputs, whose view asks for about 50 ps of hold
at every corner. They are not repaired yet, because hold is repaired after the
clock tree. The SRAM view is typical-only, so the slack near the SRAMs is an
estimate. The global route of this run had no overflow on M2 to M5 (usage 35,
53, 22 and 43%).

Not run: clock tree, routing, sign-off other than the early run. The early
sign-off on this database passed lock, placement, sdc, constrained and
exceptions.
