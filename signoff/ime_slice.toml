# ime_slice: sign-off configuration of the hardened slice
include = "signoff/ime_slice.limits.toml"
design  = "designs/ime_slice.json"

[files]
synth = "build/ime_slice/1_synth.v"
odb   = "build/ime_slice/6_final.odb"
gds   = "build/ime_slice/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ime_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ime_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched into chains after global placement"
