.. ============================================================================
.. synthesis_1.rst : first synthesis of both levels, cell counts and N
.. ============================================================================

First synthesis
===============

Both levels were synthesized with the project's Yosys script at the SS corner,
mapped to LVT and RVT cells, with the slice kept as its own level and a black
box in the top. The figures below come from ``build/LEVEL/reports/synth_stat.txt``
of commit ``80065f4``.

.. table:: Cell counts at the first synthesis

   ==================  ========  ========  ==========  ===========  ==========
   Level               Planned   Setting   Bar (1.5x)  Cells        Flip-flops
   ==================  ========  ========  ==========  ===========  ==========
   ``ime_slice``       24,000    48,000    72,000      35,444       3,900
   ``anteater_ime``    16,000    32,000    48,000      39,751       9,934
   ==================  ========  ========  ==========  ===========  ==========

The slice's standard-cell area is 4,448 um2 and its two SRAMs 1,756 um2. Of its
cells, about 2,100 are full adders of the sum reduction and about 2,500 are
inverters on the outputs of the flip-flops, because the mapped scan flip-flop
has only an inverted output.

Number of candidates per cycle
------------------------------

At ``N`` = 4 the slice has 35,444 cells, already 48% above the planned 24,000.
Scaling the lane's absolute differences, reduction and reference fan-out to
``N`` = 6 gives about 47,000 cells (an estimate from the lane's share, not
built). ``N`` = 6 is therefore further from the planned slice size, and
``N`` = 4 stays, with 544 cycles per macroblock against the 570 required.

Top size
--------

The top's own cells are 39,751 against the requirements' 16,000 and the plan's
20,000 by unit widths. The largest parts are the two merges (about 7,300 cells
each, 1,888 flip-flops each), the current buffer (about 6,900, of which 2,048
flip-flops are the 16-row store) and the crossbar with engine B's copies (about
5,400). The count stays inside the sign-off bar of 48,000. The specification
carries the measured size.

Scan chains
-----------

With 9,934 flip-flops, the planned 6 top chains would hold about 1,650 each,
above the limit of about 1,500. The top now has 8 chains (7 on ``clk`` of about
1,400 flip-flops and 1 on ``axi_clk``), and the slice keeps 4 chains of 975.
