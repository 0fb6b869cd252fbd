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
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
connect_supplies

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter 64
check_antennas -report_file $results/antennas.rpt

estimate_parasitics -global_routing
report_timing_summary $results/route_timing.rpt
save_stage 5_route
