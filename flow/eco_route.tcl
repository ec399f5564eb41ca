# ============================================================================
# eco_route.tcl : detailed route of the repaired top
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/settings_$::env(LEVEL)_route.tcl
source flow/platform.tcl

read_db $build_dir/5_eco_hold.odb
prepare_design
if {![grt::have_routes]} {
    error "eco_route: the database holds no global route"
}

# Pins at which an earlier attempt found no access point lose their nets'
# wires, so that the router connects them afresh.
set block [ord::get_db_block]
set channel [open $build_dir/reports/eco_route_pins.txt]
foreach pin_name [split [string trim [read $channel]] \n] {
    if {$pin_name eq ""} {
        continue
    }
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        error "eco_route: cannot read pin $pin_name"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_route: no instance $inst_name"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: wires of [$net getName] removed at $pin_name"
}
close $channel

set_routing_layers \
    -signal $min_routing_layer-$max_routing_layer \
    -clock  $min_clock_layer-$max_routing_layer
detailed_route \
    -output_drc           $build_dir/reports/eco_route_drc.rpt \
    -droute_end_iter      $route_iterations \
    -drc_report_iter_step 10 \
    -verbose 1
check_antennas -report_file $build_dir/reports/eco_route_antennas.rpt

write_db $build_dir/5_eco.odb
