# anteater_ime: lockstep integer motion-estimation partition, top level
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "refill_*"
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mb_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "safety_*"
modes = ["func"]
output_ns = [0.0, 0.489]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_mb_cycles"
max = 570

# Outline: the 4:3 rectangle that the slices at 54% utilization, the band and
# the channels give, 434.16 x 325.62 um
[[goal]]
figure = "die_area_um2"
max = 141400
