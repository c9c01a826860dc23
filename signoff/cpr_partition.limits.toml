kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 0.6896

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.68966
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

# outline at RTL freeze: core at the 64% utilization, 95.958 x 148.5 um
[[goal]]
figure = "die_area_um2"
max = 14250
