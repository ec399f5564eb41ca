# ============================================================================
# pins_ime_slice.tcl : slice pins on the band edge
# ============================================================================

# Every signal pin lies on the north edge, east of the SRAM column, so that
# the four mirrored placements all face the band.
set block        [ord::get_db_block]
set column_width 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set right_edge   [expr {double([[$inst getBBox] xMax]) / [$block getDbUnitsPerMicron]}]
        set column_width [expr {max($column_width, $right_edge)}]
    }
}
set pin_start [expr {$column_width + $macro_halo}]

place_pins \
    -hor_layers M4 -ver_layers $pin_layers \
    -exclude left:* -exclude right:* -exclude bottom:* \
    -exclude top:0-$pin_start
