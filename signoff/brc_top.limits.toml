kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["leaf_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[[goal]]
figure = "bench_accepts_per_cycle"
min = 4.0

[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_accept_cycles"
max = 8

[[goal]]
figure = "bench_credit_to_beat_cycles"
max = 12

# Top outline fixed at RTL freeze: 353.160 x 176.040 um.
[[goal]]
figure = "die_area_um2"
max = 62170.3
