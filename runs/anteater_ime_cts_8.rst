.. ============================================================================
.. anteater_ime_cts_8.rst : top clock tree, regression of make signoff 4
.. ============================================================================

anteater_ime cts 8
==================

After the clock tree of make signoff 4 (cts 7) the top's setup repair began
at -270.3 ps on clock-gate enables and ended at -74.4 ps, and hold repair
added 7,873 buffers. The routed top then missed setup by 43.3 ps on the
crossbar (``u_slice_b0/bank_rdata[65]`` to ``lane_word_a[65]``). This run
(commit ``ec128c4``, on the placement of this build) follows three causes
found on the tree of cts 7.

Causes
------

The repair moved the clock. In ``5_cts.odb`` of make signoff 4 the two
``HB4xp67`` cells that hold back the register branch to the slices'
insertion (``clk_registers_delay_0`` and ``_1``) had become ``BUFx4`` in
SLVT, and the branch's other buffers SLVT too. Setup repair counts the launch
clock into a path, and sped it up to mend the enables. At sign-off the top's
registers were clocked at 491.0 ps on average at SS, and the slices'
registers at 358 to 376 ps plus 297.5 ps inside the slice, about 190 ps
later (runs/clock_arrival_1.rst). Every path from a slice into the top lost
that time, the crossbar path among them::

    378.4  u_slice_b0/clk                   clock at the slice pin
    940.5  u_slice_b0/bank_rdata[65]        562.1 ps through the slice
   1337.4  lane_word_a[65]$_DFF_P_/D        396.9 ps across the band
   1294.2  data required time               capture clock 451.3 ps

Gated trees under 200 registers had no leaf buffers. The tree builder
clusters the sinks of a net only above 200 registers, so the 23 gates of
the current buffer and the refill (128 to 140 registers each) drove their
registers through three or four levels of BUFx12 and no leaf buffer, over
52 to 82 um of wire a sink. The refill head's last
level drove 27.4 fF at 126.9 ps of slew (the 159.2 ps clock pins at
sign-off), and each gate sat about 140 ps ahead of its registers, which left
its enable short.

The hold margin applied everywhere. A tree stage of cts 7 without its repair
left 1,970 endpoints under 0 ps and 6,038 under the 15 ps margin at FF,
nearly all scan inputs, whose hop from the previous flop has no logic. The
margin was meant for the slices' inputs, whose routed views clock 21 to
42 ps later than the global-route views the top is built on.

Fixes
-----

- ``flow/cts_anteater_ime.tcl`` holds every buffer and delay cell on a
  clock net through repair (1,238 cells), and leaves the gates free so that
  their enables can be buffered.
- ``flow/clock_gates_anteater_ime.tcl`` clones each gate under 200 registers
  per cluster of at most 16 registers within 40 um, ahead of the tree: 23
  gates, 168 copies.
- The hold margin is 5 ps, and the slices' clock pins carry 18 ps of hold
  uncertainty (the SDC's 8 ps and 10 more) in the flow alone.
- Engine A's lane registers are to be clocked 30 ps after the registers'
  mean. With the branch held they were already 22.9 ps after it, within the
  10 ps tolerance, and no delay cell was added.

Results
-------

.. table:: Top clock tree and global route, make signoff 4 against this build

   ==============================  ==============  ==============
   Figure                          cts 7 / grt 6   cts 8 / grt 7
   ==============================  ==============  ==============
   setup at repair start, ps       -270.3          -391.9
   setup after the tree, ps        -74.4           -0.16
   hold buffers after the tree     7,873           3,632
   hold after the tree, ps         +4.2            +2.3
   setup at global route, ps       -35.6           +0.25
   hold at global route, ps        +14.7           +4.7
   hold buffers at global route    not recorded    538
   overflow at global route        0               0
   ==============================  ==============  ==============

The start of repair is worse because each cloned gate's enable fans out to
up to nine copies before buffering. Repair mended it with 41 buffers and 187
resized cells.

Not checked here
----------------

Hold still called for 3,632 buffers after the tree, worst -87.8 ps on the
scan input of ``u_axi_registers.core_in_reset``. The clock arrivals of the
gated groups spread over about 50 ps at SS, and scan hops that join two
groups carry that skew. The chains are stitched by place, not by clock
leaf, which this run did not change. Clock slews and the crossbar path are
judged by the sign-off of this build.
