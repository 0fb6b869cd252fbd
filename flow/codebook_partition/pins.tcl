# INNER EDGE
# Every pin is on the east edge of the R0 view, the edge that abuts the column at the top. The
# clock pin takes the middle of that edge, and the others share the logic band between the bank
# rows, on M4 so that mirrored copies at the top keep them on the top's tracks.
set die [[ord::get_db_block] getDieArea]
set east [microns [$die xMax]]
set middle [expr {[microns [$die yMax]] / 2}]
set band_bottom [expr {$south_y + $bank_height + $macro_halo}]
set band_top [expr {$north_y - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports *] -region right:$band_bottom-$band_top
place_pin -pin_name clk -layer M4 -location [list $east [expr {[snap_down $middle 0.048] + 0.012}]] -force_to_die_boundary
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks
