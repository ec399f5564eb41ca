# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

# SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI, but odb swaps masters only
# between equal pin lists, so each flop is rebuilt under its own name. SI stays
# open until the chains are stitched after global placement.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced    0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    error "scan_replace: $plain flops have no scan twin"
}
puts "scan_replace: $replaced flops replaced by SDFH"
