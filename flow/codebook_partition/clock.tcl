# CLOCK TREE
# Each bank's clock comes through its own clock gate. The gates come off the clock net while the
# register tree is built, and then each hangs where a leaf buffer would stand, beside its bank's
# clock pin (lib.tcl, hang_ram_gates). A bank pin is 25 fF, about fifty flop clock pins, and
# the gate drives it alone, as a leaf buffer drives its flops; the leaf slew limit keeps the
# register tree's leaves small.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ram_gates [hold_back_ram_gates $clock_net]
puts "clock: [llength $ram_gates] bank clock gates held back"
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -apply_ndr root_only
hang_ram_gates $ram_gates [ungated_leaf_buffers $clock_net] $ram_gate_cell $ram_gate_levels
