.. ============================================================================
.. anteater_ime_grt_2.rst : top global route at a lower layer adjustment
.. ============================================================================

anteater_ime global route 2
===========================

The first global route after the clock tree (run anteater_ime grt 1) took
76 minutes at a layer adjustment of 0.25 and left 19 cells over, and its
reroute after repair stopped with GRT-0232. Three trials of the first route
were then started side by side on the same clock-tree database, one thread
each: 0.25 with 10 congestion iterations, 0.25 with 3, and 0.15 with 10.
The trial at 0.15 ended first::

    M2             1016775        356008           35.01%             0 /  0 /  0
    M4              994961        462587           46.49%             0 /  0 /  0
    Total          8928429       1666434           18.66%             0 /  0 /  0
    trial a15: first route 175 s
    trial a15: incremental 299 s

The two trials at 0.25 were still in their congestion iterations after
12 minutes and were stopped, so their figures were not taken. At 0.25 the
router held back a quarter of every layer, while demand over the whole top
is 19% of the tracks and the band's own peak is on M4. The top now routes at
0.15 and allows no overflow, so a congested route fails the stage.

The stage at commit ``7e46480`` (clock tree rerun for the repeater net
names, then global route and repair) gave::

    global_route: overflow 0
    [INFO RSZ-0038] Inserted 40 buffers in 45 nets.
    [INFO RSZ-0032] Inserted 315 hold buffers.
    worst slack max -25.95
    worst slack min 4.72
    tns max -101.69
    global_route: final overflow 0

.. table:: Top global route, runs 1 and 2

   ===========================  ==============  ==============
   Figure                       Run 1           Run 2
   ===========================  ==============  ==============
   layer adjustment             0.25            0.15
   first route                  76 min          about 3 min
   overflow, first route        19              0
   overflow, after repair       GRT-0232        0
   setup WNS, SS                not reached     -25.95 ps
   setup TNS, SS                not reached     -101.7 ps
   hold WNS                     not reached     +4.7 ps
   ===========================  ==============  ==============

The worst setup path still ends at a clock gate's enable in the crossbar
(``u_crossbar.u_delay_gate.u_cell/ENA``, -22.1 ps after repair), because the
gate is clocked at the top of its own subtree, ahead of the registers that
drive its enable. The lower adjustment leaves the detailed router less room,
so the detailed route decides whether it stands. Slack rests on the SRAMs'
typical-only view and on global-route parasitics, so it is an estimate.
