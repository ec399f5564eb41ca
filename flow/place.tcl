# ============================================================================
# place.tcl : global and detailed placement with timing repair
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/platform.tcl

read_db $build_dir/3_pdn.odb
prepare_design
read_sdc $sdc_func

# scan_en stays free in the flow, so that the shift paths into SI are repaired
# together with the functional ones. Its own tree switches only between shift
# and capture, and sign-off holds it constant in both modes, so its paths are
# left to the electrical repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Placement without pins
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density

source flow/pins_$design.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
foreach {tie pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $tie] 0] library]]
    repair_tie_fanout -separation 2 $library/$tie/$pin
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner, where it binds. SLVT cells come only
# from here.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/4_place.odb
