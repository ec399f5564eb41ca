.. ============================================================================
.. ime_slice_eco_2.rst : slice repair with a second round after the route
.. ============================================================================

ime_slice repair 2
==================

Slice sign-off 2 left two kinds of miss that the repair stage itself had
made or passed over. A scan input (``step_source[60]/SI``) was 14.5 ps short
of hold at FF: before the repair it had +27.8 ps, the slew repair then split
the net that drives it, and the repair read the changed net with its old
parasitics, so it saw no miss. Eleven ``lane_sum`` clock pins were at
107 ps against 60 ps at TT, on one leaf whose sinks spread over 27 by 30 um.
Both readings come from the flow's own extraction, which gave -14.48 ps on
that path, as sign-off's did.

The stage (commit ``4d3e9bd``) now splits every clock leaf over 55 ps at SS,
moving the far half of its sinks to a copy of the leaf buffer, repairs as
before, and routes every wire. It then extracts again, repairs setup by
sizing alone, puts a delay cell (``HB3xp67``) at each endpoint within the
8 ps hold margin where setup has 100 ps to spare, and routes every wire
once more. A trial that routed only the changed nets broke 6,185 nets
(``checkConnectivity``), as the first repair run had.

The first round::

    eco: clock leaf clknet_3_1__leaf_u_lane.sum_clk split, 5 sinks moved
    eco: clock leaf clknet_3_7__leaf_u_lane.sum_clk split, 11 sinks moved
    eco: clock leaf clknet_3_5__leaf_u_lane.sum_clk split, 8 sinks moved
    eco: clock leaf clknet_leaf_11_u_lane.current_clk split, 10 sinks moved
    eco: clock leaf clknet_leaf_5_u_lane.first_clk split, 10 sinks moved
    [INFO RSZ-0032] Inserted 237 hold buffers.
    eco: 871 cells added, resized or moved, 40256 nets rerouted
    worst slack max -17.20
    worst slack min -15.60

After its route the slice was again 17.2 ps short of setup and 15.6 ps of
hold, so the first round alone does not hold once the wires are drawn. The
second round::

    [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT
    eco: pass 0, 58 hold endpoints within the margin with setup room
    eco: pass 1, 4 hold endpoints within the margin with setup room
    worst slack min 8.01
    eco: 7 cells resized, 62 delay cells

Each full route took about an hour at 8 threads. The first ended with no
violation after 14 iterations. The second was at 9 violations after 8
iterations when the kernel stopped it for lack of memory::

    Out of memory: Killed process 5594 (openroad.bin) total-vm:16902536kB

The top's second sign-off run had started beside it, and its gate-level
simulation build and six timing sessions took the rest of the 47 GB. So
this pass has no repaired slice from the new stage, and the slice's figures
of sign-off 2 still stand. A route of the slice (about 17 GB) must not run
beside a sign-off run of the top.
