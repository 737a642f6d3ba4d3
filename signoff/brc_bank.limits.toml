kind = "block"
kit = "asap7"
cells = 52000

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeregfile_128x64 = 1.0

# Bank outline fixed at RTL freeze: 151.578 x 68.040 um.
[[goal]]
figure = "die_area_um2"
max = 10313.4
