.. ============================================================================
.. clock_arrival_2.rst : clock arrival at the slice pins, make signoff 12
.. ============================================================================

Clock arrival 2
===============

Sign-off times the top through the slices' timing models, so its timing logs
give the clock arrival at every register of the top but not at the slices'
``clk`` pins. The arrival at those pins was read with
``runs/clock_arrival_2.tcl``, one OpenROAD session per corner at 4 threads, on
copies of sign-off's own inputs of run anteater_ime signoff 11 in make
signoff 12: its routed database (layout/final.odb), its extraction
(parasitics/CORNER.spef), the Liberty files that its timing session of the
corner lists, with its mended SEQ copies and the slice's view of the corner,
and constraints/anteater_ime_func.sdc. The database is the one that sign-off
hashed as its input (``c5ccc03d``), and each session took about 75 s and
1.4 GB. The session read ``arrival_max_rise`` at ``u_slice_*/clk`` and
``mean_clock_arrival`` of both clocks::

    mean SS clk 650.4
    mean SS axi_clk 617.2
    slice_pin SS u_slice_a0/clk 412.0
    slice_pin SS u_slice_a3/clk 416.7
    slice_pin SS u_slice_b3/clk 381.5

The mean arrivals agree with sign-off's ``clock_arrival_clk_func_SS_ns``
(0.65042) and ``clock_arrival_axi_clk_func_SS_ns`` (0.61720) at every corner
to 0.1 ps, so the sessions timed the design as sign-off did.

.. table:: Arrival at the slice clk pins, ps

   ==============  ======  ======  ======
   Instance        SS      TT      FF
   ==============  ======  ======  ======
   ``u_slice_a0``  412.0   323.0   271.4
   ``u_slice_a1``  416.4   327.7   275.8
   ``u_slice_a2``  411.8   322.8   271.1
   ``u_slice_a3``  416.7   328.0   276.0
   ``u_slice_b0``  386.4   301.0   251.3
   ``u_slice_b1``  382.4   296.8   247.3
   ``u_slice_b2``  386.0   300.6   251.0
   ``u_slice_b3``  381.5   295.8   246.3
   mean            399.1   312.0   261.3
   mean, top clk   650.4   483.1   388.8
   ==============  ======  ======  ======

Engine A's slices are clocked 25 to 35 ps later than engine B's at SS, and
the spread over the eight pins is 35.2 ps, against 19.5 ps in clock arrival 1
(make signoff 4). With the slice's own mean of 288.6 ps at SS (ime_slice
signoff 11), the pin arrivals put the slices' registers about 37 ps after the
top's ``clk`` registers, where make signoff 4 had them 197 ps after. The flat
timing of the same build, which times the slices' netlists in place, measures
their mean at 629.1 ps, 21.4 ps before the top's. None of the top's setup
misses crosses the slice boundary, and both start at ``refill_valid``.

Hold and the shift mode were not read.
