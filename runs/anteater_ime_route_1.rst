.. ============================================================================
.. anteater_ime_route_1.rst : first detailed route of the top
.. ============================================================================

anteater_ime detailed route 1
=============================

The first detailed route of the top started from the global route of run
anteater_ime grt 2 (no overflow) at 8 threads with up to 64 iterations. It
was stopped during its fourth iteration, because its violations had fallen
by only a fifth in the third, and each iteration took 22 to 30 minutes::

    [INFO DRT-0199]   Number of violations = 36636.
    [INFO DRT-0199]   Number of violations = 9789.
    [INFO DRT-0199]   Number of violations = 7768.

The second iteration's violations lie mostly on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       25    197      0   1064      0    248      0     25
    Short                0    710     36    174      4    259      2     10
    eolKeepOut           0   2940      0    427      0   1035      0     36

The top's own cells are not crowded. Their area is 7,643 um2, and no 10 um
bin of the band holds more than 61% cells, against 77% in the slice, whose
full reroute fell from 13,149 violations to 35 in six iterations (run
ime_slice eco 2). What differs is the slices' pins. Each
slice has 700 signal pins in one row on its north edge, on M5 at a pitch of
0.096 um over 85 um, and the top meets 5,600 of them along the band's two
edges. The global route sees that edge only as a sum over its cells.

The route was then run again to stop after the iteration numbered 3
(``route_iterations`` 3, commit ``1758171``), so that this pass reaches GDS
and a full sign-off run with the violations it has. That last iteration,
which rips up wider regions, took 14 minutes and left 630::

    [INFO DRT-0199]   Number of violations = 630.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0     54      2      9      1      7      0      1
    eolKeepOut           0    267      0     23      0      9      0      4
    [INFO DRT-0267] cpu time = 10:50:04, elapsed time = 01:32:38

The first run was therefore stopped too early: its rate over the first
iterations did not show what the wider rip-up of the fourth would do. The
next top route keeps the full iteration count. The fix for the next pass is
in the slice's floorplan: its pins spread over the whole north edge at a
wider pitch, which the RTL-freeze outline rebuilds anyway. The violation
markers were not read, since the router writes them only every tenth
iteration, so the pin rows as their place are an inference from the counts.
