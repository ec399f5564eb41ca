# ============================================================================
# platform.tcl : ASAP7 technology, libraries and corners for OpenROAD
# ============================================================================

# Runs repeat exactly only at one thread count. A trial beside the stages
# can take fewer (THREADS).
set threads 8
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set macros       {fakeram_256x128 fakeram7_256x32}

source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}
# Placement views come from a block's placed database, so that the top can be
# placed while the block is routed. Every later stage reads the final views.
# A trial can name a folder of views of its own.
proc block_view {block file} {
    set views final
    if {[info exists ::env(BLOCK_VIEWS)]} {
        set views $::env(BLOCK_VIEWS)
    }
    switch -- $views {
        place   { return build/$block/views_place/$file }
        grt     { return build/$block/views_grt/$file }
        final   { return build/$block/$file }
        default { return $views/$file }
    }
}
foreach block $blocks {
    read_lef [block_view $block $block.lef]
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Cell libraries come first, because they set the time and capacitance units
# (ps, fF) in which the SDC is written.
if {![info exists corners]} {
    set corners {SS FF}
}
define_corners {*}$corners

foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }

    # The SRAMs have one typical view, so every corner reads it.
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $blocks {
        read_liberty -corner $corner [block_view $block ${block}_[string tolower $corner].lib]
    }
}

# ----------------------------------------------------------------------------
# Cell choice and wire models
# ----------------------------------------------------------------------------
# Both need a linked design, so each stage calls this after loading it.
# Sub-unit drives crowd the pins, DFFHQx4 has no scan twin, and clock gates stay
# the ICGx1 of the RTL's wrappers. The platform takes clock wires at 51 ohm/um,
# but the tree is routed on M5, which has 19.
proc prepare_design {} {
    set_dont_use {
        *x1p*_ASAP7*  *xp*_ASAP7*  DFFHQx4_ASAP7*  DFFLQ*  DFFASRHQN*
        SDFL*  ICG*  DHL*  DLL*
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Steps of one level
# ----------------------------------------------------------------------------
# A stage shared by both levels sources flow/STAGE_LEVEL.tcl where it exists,
# so that a step of the top's own does not rerun the slice.
proc source_level_step {stage} {
    set script flow/${stage}_$::design.tcl
    if {[file exists $script]} {
        uplevel #0 [list source $script]
    }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The cuts take the platform's via resistances (setRC.tcl), in ohms, as
# sign-off's extraction sets them. setRC.tcl has already written V1 to V8
# into the database, and the extractor gave the same SPEF with every cut at
# 0 ohm (runs/extraction_correlation_1.rst), so this only keeps the two
# extractions alike should either change.
set cut_resistances {
    V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8
    V6 8.2   V7 8.2   V8 6.3   V9 6.3
}

proc extract_layout {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::cut_resistances {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}
