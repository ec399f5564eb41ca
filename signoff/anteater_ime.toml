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

# Budgets of the ports that the specification's limits leave open: the resets
# leave room for the ready and valid outputs that they gate, and scan takes
# half a period. In shift every port takes half the 10 ns period.
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.178]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "axi_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.444]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "axi_clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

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
