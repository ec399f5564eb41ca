# ============================================================================
# floorplan_ime_slice.tcl : slice outline, SRAM column, pins and taps
# ============================================================================

source flow/settings_ime_slice.tcl
source flow/platform.tcl

read_verilog $build_dir/1_synth.v
link_design $design
prepare_design

source flow/scan_replace.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core area follows from the cell and SRAM area at the target utilization.
# Its height is chosen so that the top outline, four slices and their channels
# wide and two slices and the band high, is 4:3. It is at least the height of
# the SRAM column.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set site       [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]

set rams       {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend rams [list [$master getHeight] $inst]
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set rams [lsort -integer -index 0 $rams]

set column_height 0.0
foreach entry $rams {
    set column_height [expr {$column_height + double([lindex $entry 0]) / $dbu}]
}

# Widths are kept to multiples of 0.432 um, a common multiple of the site and
# of the M5 pitch, so that mirrored copies of the slice stay on track. Half a
# step of margin goes on each side.
set width_step  0.432
set side_margin [expr {$width_step / 2}]

# 4 (A / h + 2 side margins) + channels = 4/3 (2 (h + 2 edge margins) + band),
# solved for h.
set core_area [expr {($cell_area * $area_growth + $macro_area) / $target_utilization}]
set a         [expr {8.0 / 3.0}]
set b         [expr {4.0 / 3.0 * (4 * $edge_margin + $top_band_height) - $top_row_channels - 8 * $side_margin}]
set c         [expr {-4.0 * $core_area}]
set balanced  [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

set core_height [expr {ceil(max($column_height, $balanced) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $width_step) * $width_step}]
set die_width   [expr {$core_width + 2 * $side_margin}]
set die_height  [expr {$core_height + 2 * $edge_margin}]

# The core stops short of every edge: the pins then clear the M5 straps, the
# outer rails keep their vias, and no rail end becomes a supply pin.
initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $side_margin $edge_margin [expr {$core_width + $side_margin}] \
                     [expr {$core_height + $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------------
# Both SRAMs are flush with the core's west edge, stacked from the south edge
# up, shortest first, so that the pixel SRAM ends at the band end. Their pins
# lie on the master's west edge, so MY turns them towards the lane.
set ram_bottom $edge_margin
foreach entry $rams {
    set ram [lindex $entry 1]
    place_macro -macro_name [$ram getName] -location [list $side_margin $ram_bottom] -orientation MY
    set ram_bottom [expr {$ram_bottom + double([lindex $entry 0]) / $dbu}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The pins are placed again once the cells have places.
source flow/pins_ime_slice.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "%-22s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-22s %10.1f um2" "SRAM area" $macro_area]
puts $report [format "%-22s %10.3f um" "core width" $core_width]
puts $report [format "%-22s %10.3f um" "die width" $die_width]
puts $report [format "%-22s %10.3f um" "core height" $core_height]
puts $report [format "%-22s %10.3f um" "die height" $die_height]
puts $report [format "%-22s %10.1f %%" "planned utilization" \
    [expr {100.0 * ($cell_area * $area_growth + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $build_dir/2_floorplan.odb
