# ============================================================================
# settings_ime_slice.tcl : slice flow settings by stage
# ============================================================================

set design    ime_slice
# A trial can run in a folder of its own (BUILD_DIR), next to the stages.
set build_dir build/ime_slice
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set blocks    {}
set sdc_func  constraints/ime_slice_func.sdc
set sdc_shift constraints/ime_slice_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts cells, taps and SRAMs over the core. The outline is sized
# for the synthesized cell area plus its growth to the routed database, 11.8%
# in make signoff 5 (4,798.9 to 5,363.0 um2 with taps), where the slice read
# 53.2% of a core sized for 13.4%. The top then stays inside its 434.16 by
# 325.62 um goal.
set target_utilization 0.54
set area_growth        1.118
set macro_halo         2.0
set edge_margin        0.54
# Pins use M5 alone. A mirrored copy lands on the top's tracks only if every
# pin layer needs the same shift, which M3 and M5 together never allow.
set pin_layers         {M5}
set tap_distance       25

# The slice is made taller than its SRAM column where that lets the top, two
# rows of four slices with the band between them, come out 4:3. The band height
# is the top's (settings_anteater_ime.tcl), where its derivation is given.
set top_band_height    64.0
set top_row_channels   16.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set strap_layer   M5
set strap_width   0.12
set strap_pitch   2.976
set strap_offset  1.5

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# At 0.62 the lane packed against the pin edge and left the south third of
# the core empty (make signoff 4), with long nets to the SRAMs' pins and 22
# slews over the limit. At 0.52 the cells spread over the whole core.
set place_density      0.52
set min_routing_layer  M2
set max_routing_layer  M5
set min_clock_layer    M4
set setup_margin       0.0
# Default legalizer search of 500 sites and 100 rows
set legalize_displacement 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains       4
set scan_first_chain  0
set max_chain_length  1500
set scan_row_band     5.4
