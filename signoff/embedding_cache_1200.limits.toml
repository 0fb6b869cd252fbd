kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000 cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop; a partition has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.73           # 2.5 mW at 1.1 GHz, scaled to 1.2 GHz

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz grade
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0                    # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# PORTS
# The neighbours' and the network's delays do not shrink with this block's clock, so the
# budgets stay as at 1.1 GHz.
[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.365]            # sequencer adjacent
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.5]              # memory NoC, far
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["pool_*"]
modes = ["func"]
input_ns = [0.0, 0.41]             # dense tile
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_rows_per_kcycle"   # FIGURE rows_per_kcycle of the workload run
min = 450

[[goal]]
figure = "bench_max_hit_latency_cycles"   # FIGURE hit_latency_cycles, worst run
max = 9

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 441.72 x 217.35 um at RTL freeze (54% column utilization), plus 0.5% for row and track snapping
max = 96490
