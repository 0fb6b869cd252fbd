kind = "block"
kit = "asap7"
cells = 48000                      # twice the partition's estimate of 24,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.09           # 1.0 mW at 1.1 GHz, scaled to 1.2 GHz

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz grade
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 170.96 x 101.52 um at RTL freeze (52% utilization), plus 0.5% for row and track snapping
max = 17440
