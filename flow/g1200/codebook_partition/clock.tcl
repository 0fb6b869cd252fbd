# CLOCK TREE OF THE 1.2 GHZ GRADE
# The partition's tree (flow/codebook_partition/clock.tcl) with the grade's procedures.
source [file join $flow_dir g1200 clock_lib.tcl]

# SPARE GROUPS
# In ahead of the tree, with their clocks tied (flow/g1200/spares.tcl).
source [file join $flow_dir g1200 spares.tcl]

source [file join $flow_dir codebook_partition clock.tcl]
