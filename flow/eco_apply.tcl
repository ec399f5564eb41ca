# ============================================================================
# eco_apply.tcl : threshold-voltage swaps made on the routed database
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/settings_$::env(LEVEL)_eco.tcl
source flow/platform.tcl

read_db $build_dir/$eco_source.odb

set block  [ord::get_db_block]
set handle [open $build_dir/reports/eco_swaps.txt]
set swapped 0
while {[gets $handle line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_apply: no instance $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr swapped
}
close $handle
puts "eco_apply: $swapped cells swapped"

write_db $build_dir/5_eco.odb
