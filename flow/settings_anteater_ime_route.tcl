# ============================================================================
# settings_anteater_ime_route.tcl : top clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx12_ASAP7_75t_L
# Clusters of 20 left one leaf of the current buffer at 62.7 ps against the
# 60 ps clock-pin limit at TT (run anteater_ime signoff 1).
set cts_cluster_size     16
set cts_cluster_diameter 40
# Clock gates with fewer registers than the tree builder clusters are cloned
# until each copy clocks at most this many within this span
# (flow/clock_gates_anteater_ime.tcl).
set gate_clone_limit     200
set gate_cluster_size    16
set gate_cluster_span    40.0
# Sinks further than leaf_reach (um) from their leaf buffer move to a leaf of
# the same tree at least leaf_gain nearer, whose input arrives within
# leaf_arrival_window (ps) and that drives fewer than leaf_fanout_limit
# registers (flow/cts_anteater_ime.tcl).
set leaf_reach           20.0
set leaf_gain            5.0
set leaf_arrival_window  10.0
set leaf_fanout_limit    20
# Port buffers further than this (um) from their pin move to it
# (flow/cts_anteater_ime.tcl).
set port_buffer_reach    20.0
# Gates whose registers are clocked late on purpose, and by how much after the
# registers' mean at SS (flow/cts_anteater_ime.tcl). A pattern takes every
# copy of a cloned gate. The registers are read with the SDC's late derate
# and the mean without it, which counts about 31 ps, and the later steps of
# the tree moved the refill entries' registers about 20 ps earlier again:
# their copies, read +33 to +68 ps here, clocked them up to 18 ps before the
# mean at the end of the stage, 88 ps behind the port budgets' late
# reference (refill_data[23], make signoff 11's first tree). At 60 they end
# about 10 ps after the mean, within the port registers' 30 ps of it.
set late_gates           {
    u_crossbar.u_port_gate.u_cell 30.0
    u_refill.u_head_gate.u_cell*  60.0
    u_refill.u_tail_gate.u_cell*  60.0
}
set balanced_clocks      {clk axi_clk}
set balance_tolerance    10.0
set balance_limit        40
set balance_buffer       BUFx4_ASAP7_75t_L
set balance_delay_cell   HB4xp67_ASAP7_75t_L
set balance_step         60.0
# The routed top read setup 10.4 ps and hold 6.6 ps worse at sign-off than
# at the end of global route (+0.81 to -9.6 ps on the refill_data port
# paths, +5.04 to -1.6 ps on the s_axi_wdata port paths at FF, make signoff
# 9), so the tree and global-route repairs aim that far over zero. The
# placement's repair keeps the level's own margin.
set setup_margin           12.0
set hold_margin            10.0
# The top is built on the slice's global-route views, and the routed slices
# were clocked 21 to 42 ps later than those views said, which cost the paths
# into the slices 18.4 ps of hold at FF in flat timing (run own checks 2).
# That margin is kept at the slices' clock pins alone, as their hold
# uncertainty (the SDC's 8 ps and 10 more), because at every register it
# called for 7,873 hold buffers on the scan hops of the top (make signoff 4).
set slice_hold_uncertainty 18.0
# The refill_data port wires cross the spine, where detailed routing cost
# them 55 ps against global route in make signoff 10 (10 ps in make signoff
# 9), so that the tree's and global route's margins did not reach sign-off.
# The refill entry registers keep 30 ps more setup uncertainty than the
# SDC's 27 ps through both stages' repairs.
set refill_setup_uncertainty 57.0
set refill_entry_clock_pins {
    refill_code[*]$_DFF_P_/CLK
    refill_bank*$_DFF_P_/CLK
    u_refill.head_commit$_DFF_P_/CLK
    u_refill.tail_entry[*]$_DFF_P_/CLK
}
set refill_entry_registers 280
# The slices' own clock tree: its buffer, and the longest wire between two of
# them on the trunk from the port.
set block_tree_buffer    BUFx12_ASAP7_75t_L
set block_tree_repeat    120.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# At 0.25 the first route after the clock tree took 76 minutes and left 19
# cells over. At 0.15 it took 3 minutes with none over, and the reroute after
# repair 5 minutes (run anteater_ime grt 2).
set grt_adjustment        0.15
# Slew repair at global route aims this many percent under the limit. At 10
# the routed top had 120 pins over the 320 ps limit at SS, by up to 31%
# (run anteater_ime signoff 1). At 20 it had 82, whose routed slew was 1.36
# to 1.96 times the global route's estimate on the same nets; 81 of them
# stood over 192 ps there (make signoff 9).
set grt_slew_margin       40
set grt_layer_adjustments {}
set grt_congestion_iterations 10
set grt_overflow_allowed      0
# The first pass stopped the top's route after four iterations, so that it
# reached sign-off with 630 violations; the fourth had cut them from 7,768
# (run anteater_ime route 1). The router now runs to its usual limit.
set route_iterations      64
