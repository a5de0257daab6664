kind = "block"
kit = "asap7"
cells = 166000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.714

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["plane_in_*", "plane_out_*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.0, fakeram7_64x256 = 1.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_rate_pct"
min = 98.0

[[goal]]
# outline fixed at RTL freeze: a square of side 293.76 um with its northeast
# quarter cut, from 62% starting utilization; the bounding square's area
figure = "die_area_um2"
max = 86295.0
