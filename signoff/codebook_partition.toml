include = "signoff/codebook_partition.limits.toml"
design = "designs/codebook_partition.json"

[files]
synth = "build/codebook_partition/synth/codebook_partition.v"
def = "build/codebook_partition/6_final.def"
gds = "build/codebook_partition/6_final.gds"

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

# RELEASE 1.1 GOALS
# The release 1.1 goals recover power and area without giving margin away: the banks' clocks are
# gated and hold is repaired to its margin alone. Release 1.0 read 73.1 mW and 3,156.3 um2.
[[goal]]
figure = "power_mw"                 # TT, the locked workload
max = 32

[[goal]]
figure = "cell_area_um2"            # with room for the sixteen bank clock gates
max = 3220

[[goal]]
figure = "setup_slack_ns"           # SS
min = 0.015

[[goal]]
figure = "hold_slack_ns"            # FF
min = 0.005
