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

# Port budgets of the slice: every port is registered inside, and the top side
# gets 60% of the period in each mode.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched into chains after global placement"
