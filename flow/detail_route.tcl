# ============================================================================
# detail_route.tcl : detailed routing of signals and clocks
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/settings_$::env(LEVEL)_route.tcl
source flow/platform.tcl

read_db $build_dir/5_grt.odb
prepare_design
if {![grt::have_routes]} {
    error "detail_route: the database holds no global route"
}

set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_layer-$max_routing_layer

detailed_route \
    -output_drc           $build_dir/reports/route_drc.rpt \
    -output_maze          $build_dir/logs/route_maze.log \
    -droute_end_iter      $route_iterations \
    -drc_report_iter_step 10 \
    -verbose 1

# The ASAP7 technology LEF holds no antenna rules, so this count is of record
# only.
check_antennas -report_file $build_dir/reports/route_antennas.rpt

write_db $build_dir/5_route.odb

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's min-area patches from the database, so it runs
# only after the database is written, and the repair stage reads the SPEF.
define_process_corner -ext_model_index 0 X
extract_layout
write_spef $build_dir/5_route.spef
