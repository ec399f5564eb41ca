# ============================================================================
# timing_model.tcl : slice Liberty view at one corner
# ============================================================================

# One corner a session: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold at the top.
set corners [list $::env(CORNER)]
source flow/settings_ime_slice.tcl
source flow/platform.tcl

read_db $build_dir/$::env(ABSTRACT_SOURCE).odb
prepare_design

# The view is written from the functional SDC without port drivers, and with
# scan_en free so that it carries the shift arcs too.
set ::timing_model_view 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $build_dir/${design}_$corner.lib
