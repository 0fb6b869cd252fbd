# 1.2 GHZ GRADE OF THE TOP
# The top's own settings (flow/embedding_cache/settings.tcl) hold, with these changes.
source [file join $flow_dir embedding_cache settings.tcl]

# FLOORPLAN
# The grade keeps release 1.4's outline and pins: its column is 1,674 sites wide, as release
# 1.1's floorplan made it (90.40 um, die 441.45 x 217.89 um), whatever the grade's cell area.
set frozen_column_sites 1674

# CLOCK TREE
# Each RAM clock gate gets a feed buffer of its own (flow/g1200/clock_lib.tcl). The tag RAM's
# buffer drives 60 um of wire to its gate (19 fF, 70 ps of slew from a BUFx4 in g1200-03).
set ram_feed_buffer BUFx12_ASAP7_75t_L
# The tag RAM's read data runs through the tag compare and the hit select into code_index in the
# same cycle: in trial g1200-02 rd_out[109] to code_index[87] missed by 33.5 ps with the RAM
# clocked 50 ps after the flops (347 against 297 ps at SS), while its inputs had 175 ps to
# spare. Its gate hangs one level higher, so that the RAM is clocked before the flops.
set ram_gate_levels_of {u_tag_ram.u_macro 3}

# The grade's partition tree is quicker: its flops' mean late arrival at SS is 205.8 ps on the
# flow's own extraction in g1200-03, against 215.4 ps for release 1.1's partition, whose flat
# figure was 195 ps. The arms balance to 185 ps.
set partition_insertion 185

# REPAIR
# Repair may size the scan flops up (see the partition's grade settings).
set repair_flop_masters {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
