# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period   888.889

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Mapping uses the slow corner, LVT first so that flops are LVT. SLVT is left to
# timing repair in placement.
set cell_libs {}
foreach vt {LVT RVT} {
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]

# Cells with a sub-unit drive, the flop with no scan twin, scan flops, clock
# gates, latches and flops with asynchronous pins stay out of mapping.
set dont_use {
    *x1p*_ASAP7*  *xp*_ASAP7*  DFFHQx4_ASAP7*  DFFLQ*  DFFASRHQN*
    SDF*  ICG*  DHL*  DLL*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
set slang_args [list --top $design]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $design -flatten -noabc
opt -purge

# Registers are named after the signal they drive, which keeps equivalence
# points readable.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
    {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/reports/synth_check.txt check -mapped -assert
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
