# ============================================================================
# settings_anteater_ime_eco.tcl : top repair settings on the routed database
# ============================================================================

set eco_setup_margin  5.0
set eco_hold_margin   5.0

set eco_clock_slew        55.0
# Hold paths within this margin at either corner get a delay cell
# (eco_hold.tcl). Flat timing read the paths from the slices into the top
# 2.5 ps worse at SS than the top's own timing (u_slice_b0/lane_sum[60],
# flat timing 6), and the slice keeps the same margin.
set eco_delay_margin      8.0
set eco_delay_cell        HB3xp67_ASAP7_75t_L
# Wires on setup paths within eco_setup_margin that cost more than this (ps)
# from driver to load get a repeater of this kind halfway (eco_hold.tcl).
set eco_wire_delay_limit  40.0
set eco_repeater_cell     BUFx12f_ASAP7_75t_SL
set eco_delay_setup_room  100.0
# How many pins back from the endpoint a delay cell may go (eco_hold.tcl)
set eco_delay_depth       8

# Threshold-voltage swaps (eco_swap.tcl) are made on the routed database.
# Drivers of pins over eco_slew_target (ps) take the fastest flavour, and cells
# on hold paths a slower one where their setup slack is at least
# eco_swap_setup_room (ps). Sign-off's slew limit is 320 ps, and it read
# 324.3 ps at FF on a slice pin where the flow read 311.6 (_33094_/B, run
# ime_slice signoff 3).
set eco_source           5_route
set eco_slew_target      300.0
set eco_swap_setup_room  60.0

# Slew repair on the routed top (eco_hold.tcl) aims this many percent under
# the limit.
set eco_slew_margin      10
set eco_route_attempts   6
