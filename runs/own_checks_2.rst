.. ============================================================================
.. own_checks_2.rst : flat timing, scan and floorplan checks on the routed top
.. ============================================================================

Own checks 2
============

The project's own scripts ran on the routed top of sign-off 1 (commit
``27226bd``) with the slices of slice sign-off 2, through make with ``-o`` on
the slice's files. The top's route is unfinished (630 violations, 356 open
nets), so every timing figure here is an estimate.

Flat timing
-----------

``make flat-timing`` read both netlists, the top's SPEF and one slice SPEF
for each of the eight instances, in four OpenSTA sessions (16 minutes in
all). Every session fails, first on the 356 loaded nets that the unfinished
route leaves without parasitics::

    FAIL  356 loaded nets without parasitics (refill_data[0] ...)

.. table:: Flat timing of the routed top

   ======  ======  =========  =========  ===============================
   Mode    Corner  Setup      Hold       Slice clock after the top's
   ======  ======  =========  =========  ===============================
   func    SS      -69.2 ps   -66.8 ps   21.0 ps
   func    FF      +98.5 ps   -18.4 ps   41.8 ps
   shift   SS      -600.8 ps  -114.3 ps  not compared
   shift   FF      -195.2 ps  -46.0 ps   not compared
   ======  ======  =========  =========  ===============================

Across the slice boundary func SS has +31.2 ps of setup from the top into the
slices and +15.9 ps back, and func FF misses hold into the slices by 11.2 ps.
The slices' clock arrives 21 to 42 ps after the top's registers, because the
top's tree was balanced to the global-route views of the slice, and its
routed views carry more insertion delay.

Scan shift
----------

``make scan`` passed on the routed netlists: the slice's 4 chains (976, 976,
976, 973) and the flat top's 40 chains (32 through slices, 8 of its own,
1,421 to 1,425 flops) shift a pattern through unchanged. The simulation reads
the netlist and not the layout, so the 356 open nets of the route do not
show in it.

Floorplan check
---------------

``make check-final-anteater_ime`` first failed on ``logic inside the band``,
because it counted 8,994 fill cells in the channels as logic. With fill and
decap cells left out (commit ``d2c9990``), all 24 targets pass on the routed
top, among them the 4:3 outline, the channels (11.88 um), the 339 south pins
in order, SLVT at 0.6% and chains of at most 1,425 flops.
