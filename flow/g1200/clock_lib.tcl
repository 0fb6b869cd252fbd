# CLOCK PROCEDURES OF THE 1.2 GHZ GRADE
# Sourced by the grade's clock scripts after the flow's library (flow/scripts/lib.tcl).

# hang_ram_gates, as the flow's library has it, hangs each RAM's clock gate straight on a tree
# net two buffer levels above the flops. In trial g1200-01 eight ICGx8DC gates came onto one
# such net of the partition (clknet_leaf_0_clk: 14 loads, 84 fF, 105 ps of slew), and the flops
# below it came 60 to 90 ps after the others: the launch of the adders' worst paths. The grade
# puts a buffer of its own in front of each gate, beside the net's driver, so that the tree net
# carries one small input and a short stub for each gate. The RAM's clock then has one buffer
# and its gate below that net, as the flops have two buffers.
proc hang_ram_gates {gates leaves gate_cell {levels 1}} {
    global ram_feed_buffer
    set block [ord::get_db_block]
    set db [ord::get_db]
    set master [$db findMaster $gate_cell]
    set buffer_master [$db findMaster $ram_feed_buffer]
    if {$master eq "NULL" || $buffer_master eq "NULL"} {
        error "no clock gate cell $gate_cell or feed buffer $ram_feed_buffer"
    }
    set count 0
    foreach gate $gates {
        lassign $gate inst iterm
        lassign [lrange [$iterm getAvgXY] 1 2] ram_x ram_y
        set nearest {}
        set best 1e12
        foreach leaf $leaves {
            set driver [[[$leaf findITerm A] getNet] getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} {
                continue
            }
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
        if {$nearest eq ""} {
            error "clock: no driven leaf net for [[$iterm getInst] getName]"
        }
        set feed [[$nearest findITerm A] getNet]
        # A RAM may be fed from higher up, so that its clock comes earlier (ram_gate_levels_of).
        set ram_levels $levels
        if {[info exists ::ram_gate_levels_of] && [dict exists $::ram_gate_levels_of [[$iterm getInst] getName]]} {
            set ram_levels [dict get $::ram_gate_levels_of [[$iterm getInst] getName]]
        }
        for {set level 1} {$level < $ram_levels} {incr level} {
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "clock: the branch above [$nearest getName] has fewer than $ram_levels buffer levels"
            }
            set feed [[[$driver getInst] findITerm A] getNet]
        }
        # The gate's own feed buffer stands beside the tree net's driver.
        set name [[$iterm getInst] getName]
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set buffer [odb::dbInst_create $block $buffer_master ram_feed_$name]
        set net [odb::dbNet_create $block ram_feed_${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        [$inst findITerm CLK] connect $net
        lassign [[$feed getFirstOutput] getAvgXY] found driver_x driver_y
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        $inst swapMaster $master
        set side [expr {[[$iterm getInst] getOrient] in {R180 MY} ? 2.0 : -2.0}]
        $inst setLocation [ord::microns_to_dbu [expr {[microns $ram_x] + $side}]] $ram_y
        $inst setPlacementStatus PLACED
        incr count
    }
    puts "clock: $count RAM clock gates ($gate_cell) hung $levels buffer level(s) above the flops, beside their RAMs, each behind a $ram_feed_buffer of its own"
}

# Moves a clock gate's clock pin up the tree by LEVELS buffers, and removes a buffer that then
# drives nothing. Its registers' clock comes that much earlier.
proc raise_clock_gate {name levels} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock: no clock gate $name"
    }
    set clock_pin [$inst findITerm CLK]
    for {set level 0} {$level < $levels} {incr level} {
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "clock: $name has fewer than $levels buffers above it"
        }
        set buffer [$driver getInst]
        set feed [[$buffer findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $feed
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    puts "clock: $name raised $levels buffer level(s)"
}
