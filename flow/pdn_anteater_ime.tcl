# ============================================================================
# pdn_anteater_ime.tcl : top power grid on M8 and M9 down to the slices
# ============================================================================

source flow/settings_anteater_ime.tcl
source flow/platform.tcl

read_db $build_dir/2_floorplan.odb
prepare_design

set stack_via_args {-cut_pitch {0.08 0.08} -max_rows 8}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 feed the band's cells through M5 straps. M8 and M9 carry
# the supply over the whole outline and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
# The first strap of a pair is VSS, centred 1 um below a slice row's centre
# line, and VDD follows 2 um above it.
proc row_line {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]
}
set south_line [row_line u_slice_a2]
set north_line [row_line u_slice_a0]
set m8_pitch   [expr {($north_line - $south_line) / ceil(($north_line - $south_line) / $upper_pitch)}]
set core_y     [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0}]
set m8_offset  [expr {fmod($south_line - ($upper_width + $m8_spacing) / 2.0 - $core_y, $m8_pitch)}]
puts [format "pdn: M8 pairs at a %.3f um pitch from %.3f um" $m8_pitch $m8_offset]
add_pdn_stripe -grid core -layer M8 -width $upper_width -pitch $m8_pitch \
    -spacing $m8_spacing -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $upper_width -pitch $upper_pitch \
    -offset [expr {$upper_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
# The stack from M5 to M8 keeps V6 cuts 48 nm apart (the rule asks 45) and
# at most eight rows, so that its M6 and M7 pads stay under the 640 nm
# maximum width of those layers.
add_pdn_connect -grid core -layers [list $strap_layer M8] {*}$stack_via_args
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Each slice's M5 straps are its supply pins, joined to the M8 straps above.
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend block_masters [[$inst getMaster] getName]
    }
}
# The core grid's M5 straps stop 0.3 um from a slice, closer than the rows
# (1 um), so that the band's first rail beside a slice is fed by every strap.
define_pdn_grid -name slices -macro -cells [lsort -unique $block_masters] \
    -voltage_domains CORE -halo [lrepeat 4 $pdn_halo]
add_pdn_connect -grid slices -layers [list $strap_layer M8] {*}$stack_via_args

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
