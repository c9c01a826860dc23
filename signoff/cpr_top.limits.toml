kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.6896

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.68966
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.275]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 176

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline at RTL freeze: two partition rows, a 7.56 um channel and the core
# margins give H = 306.72 um and W = 2H = 613.44 um, keep-out included
[[goal]]
figure = "die_area_um2"
max = 188155
