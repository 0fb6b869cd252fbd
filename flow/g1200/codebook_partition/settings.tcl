# 1.2 GHZ GRADE OF THE PARTITION
# The partition's own settings (flow/codebook_partition/settings.tcl) hold, with these changes.
source [file join $flow_dir codebook_partition settings.tcl]

# FLOORPLAN
# The grade keeps the partition's outline: 369 rows of core (99.63 um, die 170.96 x 101.79 um),
# as release 1.1's floorplan made it, whatever the grade's cell area.
set frozen_core_rows 369

# CLOCK TREE
# Each RAM clock gate gets a feed buffer of its own (flow/g1200/clock_lib.tcl).
set ram_feed_buffer BUFx4_ASAP7_75t_L

# REPAIR
# Synthesis maps every register to the smallest flop, and the scan swap keeps the size. In trial
# g1200-01 total_lead[3] drove 20 loads from an SDFHx1 (138 ps clock to output at SS): repair
# may size the scan flops up.
set repair_flop_masters {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
