include = "signoff/codebook_partition.limits.toml"
design = "designs/codebook_partition.json"

[files]
synth = "build/codebook_partition/synth/codebook_partition.v"
def = "build/spare/codebook_partition/6_final.def"
gds = "build/spare/codebook_partition/6_final.gds"

# SPARE CELLS
# Release 1.2's routed partition is the start. Spare groups and their tie cells go into free
# sites; every start cell keeps its place and master, and the clock tree is untouched because
# the spare flops' clocks are tied.
[frozen]
start = "build/codebook_partition/6_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare groups and their tie cells, all new and named spare_*, are the change"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/codebook_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/codebook_partition.sdc"]

# PORT BUDGETS
# Inputs come from top registers 50 to 120 um away and are registered on entry;
# outputs leave from partition registers for top registers (Embedding cache specification, Partition port timing).
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# RELEASE 1.3 GOALS
# Release 1.2's margins within 2 ps (setup +43.9 ps, hold +5.3 ps), its power goal, and its cell
# area of 3,192.4 um2 plus the 62.9 um2 of 22 spare groups, rounded up.
[[goal]]
figure = "power_mw"                 # TT, the locked workload
max = 32

[[goal]]
figure = "cell_area_um2"
max = 3260

[[goal]]
figure = "setup_slack_ns"           # SS: release 1.2's +43.9 ps less 2 ps
min = 0.04186

[[goal]]
figure = "hold_slack_ns"            # FF: +5 ps, above release 1.2's +5.3 ps less 2 ps
min = 0.005

[[goal]]
figure = "cells_moved"              # [frozen]: start cells moved
max = 0

[[goal]]
figure = "cells_resized"            # [frozen]: start cells given another master
max = 0
