source [file join [file dirname [info script]] lib.tcl]
open_stage 2_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -skip_io

# SCAN CHAINS
source $flow_dir/scripts/scan_stitch.tcl
check_constraints

# PORT BUFFERS
# Every port that switches gets its own buffer, so that the block's pins see one known cell.
if {[info exists port_buffers] && $port_buffers} {
    buffer_ports -inputs -outputs
}

# REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
connect_supplies

# REPORTS
estimate_parasitics -placement
report_timing_summary $results/place_timing.rpt
report_level_utilisation
save_stage 3_place

# Netlist for the equivalence check, without taps
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $results/3_place.v
