include = "signoff/codebook_partition_1200.limits.toml"
design = "designs/codebook_partition_1200.json"

[files]
synth = "build/g1200/codebook_partition/synth/codebook_partition.v"
def = "build/g1200/codebook_partition/6_final.def"
gds = "build/g1200/codebook_partition/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/codebook_partition_1200.sdc"]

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

# The scan outputs go to the top's scan_out ports with no register between, and those keep 40%
# of the period for the tester, so the partition's own share is 40% (g1200-05: the top missed
# by 22.5 ps with the partition at 60%).
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 60.0]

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

# GRADE GOALS
# Power is release 1.4's energy a cycle with 10% more for what scales with the clock (the
# partition's SRAM Liberty power and logic, 12.3 mW at 1.1 GHz), plus the SRAM allowance as scaled.
[[goal]]
figure = "power_mw"                 # TT, the locked workload
max = 32.5

[[goal]]
figure = "setup_slack_ns"           # SS
min = 0.005

[[goal]]
figure = "hold_slack_ns"            # FF
min = 0.005
