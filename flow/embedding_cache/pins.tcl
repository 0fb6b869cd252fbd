# WEST EDGE
# Lookup and pooled output run along the west strip and through the west channel into the
# column, so their pins are centred on that channel.
set channel_middle [expr {$south_y + $partition_height + ($north_y - $south_y - $partition_height) / 2}]
set west_low [expr {$channel_middle - $west_pin_span / 2}]
set west_high [expr {$channel_middle + $west_pin_span / 2}]
set_io_pin_constraint -pin_names [get_ports {lookup_* pool_*}] -region left:$west_low-$west_high

# NORTH AND SOUTH OF THE COLUMN
set_io_pin_constraint -pin_names [get_ports {miss_* fill_*}] -region top:$column_x-$east_x
set_io_pin_constraint -pin_names [get_ports {cfg_* scan_* rst_n cfg_rst_n}] -region bottom:$column_x-$east_x

# CLOCKS
# The clk trunk starts at the middle of the column's south edge, cfg_clk beside it to the west.
set column_middle [expr {($column_x + $east_x) / 2}]
place_pin -pin_name clk -layer M5 -location [list $column_middle 0] -force_to_die_boundary
place_pin -pin_name cfg_clk -layer M5 -location [list [expr {$column_middle - 4.0}] 0] -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
