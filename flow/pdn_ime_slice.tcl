# ============================================================================
# pdn_ime_slice.tcl : slice power grid up to the M5 straps
# ============================================================================

source flow/settings_ime_slice.tcl
source flow/platform.tcl

read_db $build_dir/2_floorplan.odb
prepare_design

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
# The M5 straps are the slice's supply pins. The top reaches them from M8.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro, joined where the straps
# cross them.
set ram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name rams -macro -cells [lsort -unique $ram_masters] \
    -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid rams -layers [list M4 $strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
