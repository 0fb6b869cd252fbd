# CLOCK TREE
# The sixteen bank clock pins stay on the clock net, so they are sinks of the register tree and
# are balanced with the address and lane registers that talk to them. Each is 25 fF, about fifty
# flop clock pins, and the leaf slew limit is what keeps those leaves small.
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -apply_ndr root_only
