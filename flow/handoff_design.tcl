# ============================================================================
# handoff_design.tcl : hand-off netlist, Liberty and SPEF at one corner
# ============================================================================

set level_dir $handoff_dir/$design
set suffix    [string tolower $corner]
suppress_msg 1212

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------
# OpenROAD links a netlist on LEF masters. OpenSTA alone needs none.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macros       {fakeram_256x128 fakeram7_256x32}
if {[info commands read_lef] ne ""} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef $handoff_dir/$block/$block.lef
    }
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The cells are those of flow/platform.tcl, except that the sequential
# libraries are the hand-off's copies. OpenSTA passes no rising edge through an
# ICG whose SE pin is held at 1, which leaves every register behind a clock
# gate untimed in the shift mode. The copies drop the condition on the gate's
# clock arc, and nothing else.
set lib_dir   $platform_dir/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $handoff_dir/libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}

# The SRAMs have one typical view, so every corner reads it.
foreach macro $macros {
    lappend libraries $lib_dir/$macro.lib
}
foreach block $blocks {
    lappend libraries $handoff_dir/$block/${block}_$suffix.lib
}

foreach file [concat $libraries $level_dir/$design.v $level_dir/${design}_$suffix.spef] {
    if {![file readable $file]} {
        error "missing file $file"
    }
}
foreach file $libraries {
    read_liberty $file
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
read_verilog $level_dir/$design.v
link_design $design
read_spef $level_dir/${design}_$suffix.spef
