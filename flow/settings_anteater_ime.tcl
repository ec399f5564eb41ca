# ============================================================================
# settings_anteater_ime.tcl : top flow settings by stage
# ============================================================================

set design    anteater_ime
# A trial can run in a folder of its own (BUILD_DIR), next to the stages.
set build_dir build/anteater_ime
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set blocks    {ime_slice}
set sdc_func  constraints/anteater_ime_func.sdc
set sdc_shift constraints/anteater_ime_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is 4:3 and set by the two slice rows and the band between them.
set aspect_ratio   [expr {4.0 / 3.0}]
set slice_gap      2.0
# place_macro snaps each slice by up to two M5 pitches, so the spine is drawn
# a little under the 12 um limit.
set spine_width    11.9
# The band height follows the first global route of the placed top (run
# anteater_ime place 1): a 50.76 um band overflowed by 775 horizontal track
# segments, each 1 over a capacity of about 22, 4.5% over in the busiest
# cells. 64 um gives 28% more horizontal tracks across the whole band.
set band_height    64.0
set core_margin    0.54
set max_channel    12.0
set south_pin_file constraints/anteater_ime_south.pins
set south_layers   {M3 M5 M7}
set west_layers    {M4 M6}
set tap_distance   25
set macro_halo     1.0
set pdn_halo       0.3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set strap_layer   M5
set strap_width   0.12
set strap_pitch   5.4
set strap_offset  0.3
# At a 20 um pitch the static drop was 3.08% against 1.5% (run anteater_ime
# signoff 1), worst at the slices, which are fed only where an M8 strap
# crosses one of their M5 straps. Half the pitch doubles those via stacks and
# halves the M5 and M8 runs between feeds.
set upper_width   1.6
set upper_pitch   10.0
# Sign-off draws each slice's current from its M5 straps at the slice's
# centre line, and 8 of the 11.4 mV of drop there lay on the 0.12 um strap,
# 3.9 ohm/um, between that line and the next M8 stack 2.8 um away (make
# signoff 4, u_slice_a2). The M8 straps therefore come in VSS and VDD pairs,
# 0.4 um apart, around the centre line of each slice row, at the pitch under
# upper_pitch that fits a whole number of times between the two lines.
set m8_spacing    0.4

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density      0.45
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4
set setup_margin       0.0
# Repeaters that repair_design sets on a wire over a slice must leave it to be
# legalized, and the slice is 103 by 129 um, far beyond the default search of
# 500 sites and 100 rows (2 wire buffers failed, run anteater_ime place 3).
set legalize_displacement {60 70}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains       8
set scan_first_chain  32
set max_chain_length  1500
set scan_row_band     5.4
