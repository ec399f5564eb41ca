# ============================================================================
# final.tcl : fill, extraction and hand-off files
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/settings_$::env(LEVEL)_route.tcl
source flow/platform.tcl

read_db $build_dir/5_eco.odb
prepare_design

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fillers {}
foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Unrouted signal nets
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "final: [llength $unrouted] signal nets have no wire, [lrange $unrouted 0 4]"
}
write_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
write_def $build_dir/6_final.def

# ASAP7 has one extraction rule set, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_layout
write_spef $build_dir/6_final.spef
