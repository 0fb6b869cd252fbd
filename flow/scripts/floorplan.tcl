source [file join [file dirname [info script]] lib.tcl]

# NETLIST AND CONSTRAINTS
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints
check_constraints

# DIE, MACROS AND BLOCKAGES
source $level_dir/floorplan.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/scripts/tap_check.tcl

# SCAN FLOPS
source $flow_dir/scripts/scan_swap.tcl

# PINS
source $level_dir/pins.tcl

# POWER GRID
source $level_dir/grid.tcl
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

report_level_utilisation
save_stage 2_floorplan
