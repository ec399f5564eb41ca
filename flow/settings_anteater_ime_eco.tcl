# ============================================================================
# settings_anteater_ime_eco.tcl : top repair settings on the routed database
# ============================================================================

set eco_setup_margin  5.0
set eco_hold_margin   5.0

set eco_clock_slew        55.0
set eco_delay_cell        HB3xp67_ASAP7_75t_L
set eco_delay_setup_room  100.0
