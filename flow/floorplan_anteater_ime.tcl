# ============================================================================
# floorplan_anteater_ime.tcl : top outline, slice rows, band, spine and pins
# ============================================================================

source flow/settings_anteater_ime.tcl
source flow/platform.tcl

read_verilog $build_dir/1_synth.v
link_design $design
prepare_design

source flow/scan_replace.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four slices and the spine make a row. Two rows and the band set the height,
# and the 4:3 outline then leaves equal margins east and west. Width and height
# are multiples of 2.16 and 1.62 um, so the ratio is exact and both stay on the
# site and track grids. The core stops short of the die edge, so that the outer
# rails keep their vias.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_slice_([ab])([0-3])$} [$inst getName]]} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    error "floorplan: [llength $slices] slices found, 8 expected"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

set row_width [expr {4 * $slice_width + 2 * $slice_gap + $spine_width + 2 * $core_margin}]
set unit      [expr {max(($row_width / 4.0), ((2 * $slice_height + $band_height + 2 * $core_margin) / 3.0))}]
set unit      [expr {ceil($unit / 0.54) * 0.54}]
set width     [expr {4 * $unit}]
set height    [expr {3 * $unit}]
set band_height [expr {$height - 2 * $slice_height - 2 * $core_margin}]
set side_margin [expr {($width - $row_width) / 2.0 + $core_margin}]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Engine A fills the west half and engine B the east half. Slices 0 and 1 of
# each engine form the north row, turned so that their pins face south onto
# the band, and slices 2 and 3 the south row, pins north. Slice 0 and 2 sit at
# the outer edge, 1 and 3 beside the spine.
set column_x [list \
    $side_margin \
    [expr {$side_margin + $slice_width + $slice_gap}] \
    [expr {$side_margin + 2 * $slice_width + $slice_gap + $spine_width}] \
    [expr {$side_margin + 3 * $slice_width + 2 * $slice_gap + $spine_width}]]
set south_y $core_margin
set north_y [expr {$core_margin + $slice_height + $band_height}]

foreach slice $slices {
    regexp {u_slice_([ab])([0-3])$} [$slice getName] -> engine index
    set inner [expr {$index % 2}]
    set north [expr {$index < 2}]
    if {$engine eq "a"} {
        set column $inner
        set orientation [expr {$north ? "MX" : "R0"}]
    } else {
        set column [expr {3 - $inner}]
        set orientation [expr {$north ? "R180" : "MY"}]
    }
    set y [expr {$north ? $north_y : $south_y}]
    place_macro -macro_name [$slice getName] \
        -location [list [lindex $column_x $column] $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Spine and margins
# ----------------------------------------------------------------------------
# The spine between the south-row engines carries the south pins to the band,
# and only repeaters may stand in it. The same holds for the east and west
# margins beside the slice rows.
set spine_x [expr {$side_margin + 2 * $slice_width + $slice_gap}]
set south_top [expr {$south_y + $slice_height}]
create_blockage -soft -region [list $spine_x 0 [expr {$spine_x + $spine_width}] $south_top]
create_blockage -soft -region [list $spine_x $north_y [expr {$spine_x + $spine_width}] $height]
foreach {y0 y1} [list 0 $south_top $north_y $height] {
    create_blockage -soft -region [list 0 $y0 $side_margin $y1]
    create_blockage -soft -region [list [expr {$width - $side_margin}] $y0 $width $y1]
}

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------
# The wide interfaces, and the reset that gates their ready and valid outputs,
# land in the spine in the committed order, west to east, taking M3, M5 and M7
# in turn. Each pin goes to the next free track of its
# layer east of the one before.
set names {}
set handle [open $south_pin_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend names $line
    }
}
close $handle

set tech   [[ord::get_db] getTech]
set x      [expr {$spine_x + 0.2}]
set step   [expr {($spine_width - 0.4) / [llength $names]}]
set last_x -1.0
set count  0
foreach name $names {
    set layer  [$tech findLayer [lindex $south_layers [expr {$count % [llength $south_layers]}]]]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set origin [expr {double([lindex $tracks 0]) / $dbu}]
    set pitch  [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    set track  [expr {$origin + ceil(($x - $origin) / $pitch - 1e-6) * $pitch}]
    while {$track <= $last_x + 1e-6} {
        set track [expr {$track + $pitch}]
    }
    place_pin -pin_name $name -layer [$layer getName] -location [list $track 0.2] \
        -pin_size [list [expr {double([$layer getWidth]) / $dbu}] 0.4] -force_to_die_boundary
    set last_x $track
    set x [expr {$x + $step}]
    incr count
}
if {$last_x > $spine_x + $spine_width} {
    error "floorplan: south pins run [expr {$last_x - $spine_x - $spine_width}] um past the spine"
}

# ----------------------------------------------------------------------------
# West pins
# ----------------------------------------------------------------------------
source flow/pins_anteater_ime.tcl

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
puts $report [format "%-22s %10.3f um" "slice width" $slice_width]
puts $report [format "%-22s %10.3f um" "slice height" $slice_height]
puts $report [format "%-22s %10.3f um" "die width" $width]
puts $report [format "%-22s %10.3f um" "die height" $height]
puts $report [format "%-22s %10.3f um" "band height" $band_height]
puts $report [format "%-22s %10.3f um" "side margin" $side_margin]
puts $report [format "%-22s %10.3f um" "spine x" $spine_x]
close $report

write_db $build_dir/2_floorplan.odb
