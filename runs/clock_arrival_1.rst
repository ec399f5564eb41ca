.. ============================================================================
.. clock_arrival_1.rst : clock arrival at the slice pins of the routed top
.. ============================================================================

Clock arrival 1
===============

Sign-off's timing logs give the clock arrival at every register of the top,
but not at the slices' ``clk`` pins, because the top is timed through the
slices' timing models. The arrival at those pins was read in one OpenROAD
session per corner (4 threads) on sign-off's own inputs of the top's rerun in
make signoff 4: its routed database (layout/final.odb), its extraction
(parasitics/CORNER.spef), the routed slice's Liberty view of the corner and
constraints/anteater_ime_func.sdc, which is unchanged since commit
``30dbb76``. Each session took about 45 s. The session read
``arrival_max_rise`` at ``u_slice_*/clk`` and ``mean_clock_arrival`` of both
clocks::

    slice_pin SS u_slice_a0/clk 393.9
    slice_pin SS u_slice_b2/clk 378.3
    slice_pin SS u_slice_a1/clk 397.8
    mean SS clk 491041.9
    mean SS axi_clk 645873.6

The mean arrivals agree with sign-off's ``clock_arrival_clk_func_SS_ns``
(0.49104) and ``clock_arrival_axi_clk_func_SS_ns`` (0.64587), so the session
timed the design as sign-off did. The session printed ``mean_clock_arrival``
multiplied by 1,000, so the mean lines are in fs, and the table gives ps.

.. table:: Arrival at the slice clk pins, ps

   ==============  ======  ======  ======
   Instance        SS      TT      FF
   ==============  ======  ======  ======
   ``u_slice_a0``  393.9   308.0   257.8
   ``u_slice_a1``  397.8   312.0   261.5
   ``u_slice_a2``  393.4   307.5   257.5
   ``u_slice_a3``  397.1   311.3   260.8
   ``u_slice_b0``  378.4   293.3   244.2
   ``u_slice_b1``  392.3   306.6   256.8
   ``u_slice_b2``  378.3   293.2   244.1
   ``u_slice_b3``  391.9   306.2   256.5
   mean            390.4   304.8   254.9
   mean, top clk   491.0   369.7   302.1
   ==============  ======  ======  ======

With the slice's own mean of 297.5 ps at SS (ime_slice signoff 4), the
slices' registers arrive about 197 ps after the top's ``clk`` registers.
Paths from the slices into the top lose that time at setup, and the top's
worst setup path is one of them (``u_slice_b0/bank_rdata[65]`` to
``lane_word_a[65]``). The session was not kept as a script. Hold and the
shift mode were not read.
