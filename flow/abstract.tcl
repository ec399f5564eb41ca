# ============================================================================
# abstract.tcl : LEF abstract of a level
# ============================================================================

source flow/settings_$::env(LEVEL).tcl
source flow/platform.tcl

read_db $build_dir/$::env(ABSTRACT_SOURCE).odb

# Every occupied layer is blocked over the whole slice, so the top routes over
# it on M6 and M7 only. The writer bounds each layer's obstruction by the
# shapes it finds, and routed wires reach further into the edge margin than a
# global route does, so the global-route and final abstracts would differ by a
# fraction of a micron (run anteater_ime signoff 1). Each obstruction is
# therefore widened to the die, and every abstract of one floorplan is the
# same, whichever stage it comes from.
file mkdir $::env(VIEW_DIR)
set lef  $::env(VIEW_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# The threshold implants (LVTN to SLVTP) are left out: they route nothing, and
# which of them occur changes with every swap, so that the final abstract of
# make signoff 3 had SLVTN and SLVTP where the top's views had none.
set in      [open $lef.raw]
set out     [open $lef w]
set in_obs  0
set skip    0
set widened 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
        set skip [regexp {^(L|R|SL)VT[NP]$} $layer]
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
        set line "$indent$outline"
        if {!$skip} {
            incr widened
        }
    } elseif {$in_obs} {
        error "abstract: unexpected obstruction line: $line"
    }
    if {!$skip} {
        puts $out $line
    }
}
close $in
close $out
file delete $lef.raw
if {$widened == 0} {
    error "abstract: no obstruction found in the written abstract"
}
puts "abstract: $widened obstructions widened to the die"
