source [file join [file dirname [info script]] lib.tcl]
open_stage 3_place

# CLOCK TREE
# A level with its own tree structure keeps it in flow/LEVEL/clock.tcl. Otherwise the macros'
# clock pins stay on the clock net, so the tree builder takes them as sinks of the register tree
# and balances them with the flops that talk to them.
if {[file exists $level_dir/clock.tcl]} {
  source $level_dir/clock.tcl
} else {
  set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
  clock_tree_synthesis -sink_clustering_enable -max_skew $cts_max_skew -apply_ndr root_only
}

# TIMING REPAIR
# The SDC is read again with the tree built, so that port delays follow the mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# REPORTS
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -min -digits 1
report_corners
report_timing_summary $results/cts_timing.rpt
report_level_utilisation
save_stage 4_cts
