# ============================================================================
# pins_anteater_ime.tcl : top pins on the west edge at the band
# ============================================================================

# AXI4-Lite, safety, scan, the clocks and the AXI reset enter on the west edge
# within the band's height. The south pins are fixed in their committed order
# already.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set slice_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set slice_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        break
    }
}
set core       [$block getCoreArea]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set band_low   [expr {double([$core yMin]) / $dbu + $slice_height + 1.0}]
set band_high  [expr {double([$core yMax]) / $dbu - $slice_height - 1.0}]

place_pins \
    -hor_layers $west_layers -ver_layers $south_layers \
    -exclude top:* -exclude right:* -exclude bottom:* \
    -exclude left:0-$band_low -exclude left:$band_high-$die_height
