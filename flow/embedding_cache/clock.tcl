# RAM GATES AND PARTITION CLOCK PINS
# The RAMs' clock gates and the partitions come off the clock net while the register tree is
# built, so that the tree builder puts neither on a macro tree of its own.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ram_gates [hold_back_ram_gates $clock_net]
set partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend partition_clock_pins $iterm
    }
}
foreach iterm $partition_clock_pins {
    $iterm disconnect
}
puts "clock: [llength $ram_gates] RAM clock gates and [llength $partition_clock_pins] partition clock pins held back"

# REGISTER TREE
# Every net of the tree gets the non-default rule (double width and spacing), not its root
# alone. With the root alone, the leaves that reach the west channel's flops (lookup slice, code
# dispatch, pooled-output bag entries) came 2 to 8 ps later at FF in sign-off's extraction than in
# the flow's, where every other leaf agreed within 1 ps, and hold into those flops read 7 ps
# better in the flow than at sign-off (trials ec-24 to ec-26). With the rule on every net, the
# top's worst hold at sign-off rose from +4.8 to +6.6 ps for the same cell area (ec-27).
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -apply_ndr full

# TRUNK
# A buffered trunk runs from the clk pin at the south edge to the die centre, and the register
# tree hangs from its end, so that the partitions and the column share it.
set core [$block getCoreArea]
set centre_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
set centre_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
# The tree builder's root buffer moves from the clk pin to the trunk's end.
set roots [$clock_net getITerms]
if {[llength $roots] != 1} {
    error "clk drives [llength $roots] pins after the register tree, not its root buffer alone"
}
set register_root [[lindex $roots 0] getInst]
set trunk_south [insert_buffer -buffer_cell $cts_root_buffer -net [get_nets clk] \
    -location [list $pin_x [expr {[microns [$core yMin]] + 2.0}]] -buffer_name clk_trunk_south -net_name clk_trunk]
set trunk_net [[$trunk_south findITerm Y] getNet]
set trunk_centre [insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$trunk_net getName]] \
    -location [list $centre_x $centre_y] -buffer_name clk_trunk_centre -net_name clk_centre]
set centre_net [[$trunk_centre findITerm Y] getNet]
$register_root setLocation [ord::microns_to_dbu [expr {$centre_x + 3.0}]] [ord::microns_to_dbu $centre_y]

# PARTITION H
# Each side of the column gets a buffer at the die centre's height and one in front of each
# partition clock pin, at the middle of the partition's inner edge.
foreach iterm $partition_clock_pins {
    $iterm connect $centre_net
}
foreach side {west east} {
    set pins {}
    set x {}
    foreach iterm $partition_clock_pins {
        set box [[$iterm getInst] getBBox]
        set inner_west [expr {[microns [$box xMin]] > $centre_x}]
        if {($side eq "west") != $inner_west} {
            lappend pins $iterm
            set x [expr {$inner_west ? [microns [$box xMin]] - 3.0 : [microns [$box xMax]] + 3.0}]
        }
    }
    set pin_names [lmap iterm $pins {format "%s/clk" [[$iterm getInst] getName]}]
    insert_buffer -buffer_cell $partition_h_buffer -load_pins [get_pins $pin_names] \
        -location [list $x $centre_y] -buffer_name clk_partition_$side -net_name clk_partition_$side
    foreach iterm $pins {
        set arm_y [microns [lindex [$iterm getAvgXY] 2]]
        set name [[$iterm getInst] getName]
        insert_buffer -buffer_cell $partition_h_buffer -load_pins [get_pins $name/clk] \
            -location [list $x $arm_y] -buffer_name clk_$name -net_name clk_$name
    }
}

# ARM DELAY
# The partitions' flops are reached at the pin's arrival plus the partition's own tree
# (partition_insertion). While they would still come more than half a buffer ahead of the column's
# flops, each arm gets one more buffer in front of its pin.
proc mean_late_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set flop_clock_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_clock_pins $pin
    }
}
set partition_pins [get_pins [lmap iterm $partition_clock_pins {format "%s/clk" [[$iterm getInst] getName]}]]
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set lag [expr {[mean_late_arrival $flop_clock_pins] - [mean_late_arrival $partition_pins] - $partition_insertion
                   + $routed_clock_lag}]
    puts [format "clock: column flops %.1f ps later than partition flops" $lag]
    if {$lag < $arm_step / 2} {
        break
    }
    foreach iterm $partition_clock_pins {
        set name [[$iterm getInst] getName]
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $arm_delay_buffer -load_pins [get_pins $name/clk] \
            -location [list [microns $x] [microns $y]] -buffer_name clk_${name}_delay -net_name clk_${name}_delay
    }
}

# RAM CLOCK GATES
# A RAM clock pin loads about as much as fifty flops, so each RAM's gate is sized as a leaf
# buffer and stands beside the pin (lib.tcl, hang_ram_gates). It is fed from the net that drives
# the ungated leaf buffer nearest the RAM's pin, which puts the RAM at the leaves' level of the
# register tree with little wire ahead of the gate. Fed from the net above the nearest leaf
# instead, the row RAMs' pins came 7 to 39 ps after the column's median flop (flat timing of
# ec-08).
hang_ram_gates $ram_gates [ungated_leaf_buffers [[$register_root findITerm Y] getNet]] $ram_gate_cell $ram_gate_levels
