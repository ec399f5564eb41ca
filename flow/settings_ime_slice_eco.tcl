# ============================================================================
# settings_ime_slice_eco.tcl : slice repair settings on the routed database
# ============================================================================

set eco_setup_margin  5.0
set eco_hold_margin   8.0

# Clock leaves over this slew at SS are split. Sign-off's clock-pin limit is
# 60 ps at TT, and the flow reads SS slews about 3 ps above TT.
set eco_clock_slew        55.0
set eco_delay_cell        HB3xp67_ASAP7_75t_L
set eco_delay_setup_room  100.0
