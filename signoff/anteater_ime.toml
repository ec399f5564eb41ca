# anteater_ime: sign-off configuration of the top level
include = "signoff/anteater_ime.limits.toml"
design  = "designs/anteater_ime.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/anteater_ime/1_synth.v"
odb   = "build/anteater_ime/6_final.odb"
gds   = "build/anteater_ime/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/anteater_ime_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/anteater_ime_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "ime_slice"
lef  = "build/ime_slice/ime_slice.lef"
gds  = "build/ime_slice/6_final.gds"
lib  = { slow = "build/ime_slice/ime_slice_ss.lib", typical = "build/ime_slice/ime_slice_tt.lib", fast = "build/ime_slice/ime_slice_ff.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and the top's own chains are stitched after global placement"
