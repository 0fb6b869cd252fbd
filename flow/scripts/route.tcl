source [file join [file dirname [info script]] lib.tcl]
open_stage 4_cts

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
# A level whose global-route estimates are measured apart from its extracted wires gives them a
# setup margin of their own (route_setup_margin); the others keep the tree's.
set route_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : $setup_margin}]
repair_timing -setup -skip_pin_swap -setup_margin $route_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
connect_supplies

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter 64

check_antennas -report_file $results/antennas.rpt

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 5_route

# REPORTS
# The extracted wires go on to the ECO stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
foreach corner $timing_corners {
    read_spef -corner $corner $results/5_route.spef
}
report_worst_slack -min -digits 1
report_corners
report_timing_summary $results/route_timing.rpt
