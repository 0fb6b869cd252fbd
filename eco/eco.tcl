source [file join [file dirname [info script]] .. flow scripts lib.tcl]
set block_name embedding_cache

# START DATABASE
# Release 1.1's routed top, timed on sign-off's own extraction of it. That extraction needs no
# hold allowance on the lookup inputs, which only the flow's extraction needed.
read_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
set ::lookup_hold_allowance 0
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $timing_corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)/$corner.spef
}

proc eco_slacks {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
    report_corners
    return [list $setup $hold]
}
eco_slacks "start, sign-off's extraction"

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}
# Start nets are named only for the new-branch setting (ECO_ISOLATE_NEW_LOADS=1, see NEW BRANCHES
# OF START NETS). The release build runs without it.
set isolate_new_loads [expr {[info exists ::env(ECO_ISOLATE_NEW_LOADS)] && $::env(ECO_ISOLATE_NEW_LOADS)}]
set start_nets [dict create]
if {$isolate_new_loads} {
    foreach net [$block getNets] {
        dict set start_nets [$net getName] 1
    }
}
set idle_cells [dict create]
foreach inst [$block getInsts] {
    set drives 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set drives 1
        }
    }
    if {!$drives} {
        dict set idle_cells [$inst getName] 1
    }
}
global_route -start_incremental
remove_fillers

# CONE PATCH
# The changed registers' fan-in cones, from the resynthesized netlist (eco/cone_patch.py). Cells
# and nets of the cones get the prefix eco_, since the two netlists' generated names overlap.
source $::env(ECO_PATCH)
set touched_nets [dict create]

proc patch_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            return [$block findNet eco_$name]
        }
        reg - macro - gate {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                error "eco: no instance $name in the start database"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            # An input port feeds its input buffer alone, so the cone reads the buffer's output.
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
        }
        default {
            error "eco: unknown reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "eco: $reference is on no net"
    }
    return $net
}

proc connect_pin {inst pin net} {
    global touched_nets
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set touched_nets [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
}

foreach net $eco_patch_nets {
    odb::dbNet_create $block eco_$net
}
set new_cells {}
foreach cell $eco_patch_cells {
    lassign $cell name master
    lappend new_cells [odb::dbInst_create $block [$db findMaster $master] eco_$name]
}

# New registers are built as their scan twins, as the flow's scan swap builds every flop.
set new_flops {}
foreach register $eco_patch_registers {
    lassign $register name master outputs
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        error "eco: no scan twin for $master of $name"
    }
    # The database escapes the brackets of a flat register's name.
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
    lappend new_flops $flop
    lappend new_cells $flop
    foreach {pin net} $outputs {
        connect_pin $flop $pin [$block findNet eco_$net]
    }
}
foreach pin $eco_patch_pins {
    lassign $pin name pin_name reference
    connect_pin [$block findInst eco_$name] $pin_name [patch_net $reference]
}
foreach endpoint $eco_patch_endpoints {
    lassign $endpoint name reference
    connect_pin [$block findInst [string map {[ \\[ ] \\]} $name]] D [patch_net $reference]
}
puts "eco: [llength $eco_patch_cells] cone cells and [llength $new_flops] registers added, [llength $eco_patch_endpoints] register inputs reconnected"

# DEAD LOGIC
# Gates whose outputs no longer reach any pin or port are removed, repeatedly. Cells that drove
# nothing before the patch are left alone.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return 1
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || [dict exists $idle_cells $name] || ![is_logic $inst] || ![drives_nothing $inst]} {
            continue
        }
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
            }
        }
        if {$outputs == 0} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[$net getSigType] eq "SIGNAL"} {
                dict set touched_nets [$net getName] 1
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    dict unset touched_nets [$net getName]
                    odb::dbNet_destroy $net
                }
            }
        }
        set sweep 1
    }
}
puts "eco: [llength $removed] dead cells removed"
set report [open $results/eco_removed.txt w]
puts $report [join $removed "\n"]
close $report

# PLACEMENT TARGETS
# Each new cell starts at the mean of its inputs' drivers, and a new register at its data
# input's driver, so that a cone gathers near the registers it reads rather than spreading
# along its wires. The population count then sits by the miss merge, and only register outputs
# cross to the register port.
# A signal that a buffer tree spreads over the die, such as the core reset, says nothing of
# where a cone belongs, and its loads are tapped from the nearest branch once placed.
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && [llength $nets] < 2000} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc is_global {net} {
    global global_nets
    if {![dict exists $global_nets $net]} {
        set loads 0
        foreach branch [buffer_tree $net] {
            incr loads [llength [$branch getITerms]]
        }
        dict set global_nets $net [expr {$loads > 64}]
    }
    return [dict get $global_nets $net]
}
set global_nets [dict create]

set target [dict create]
proc cone_target {inst} {
    global target start_cells
    if {[dict exists $start_cells [$inst getName]]} {
        return [$inst getLocation]
    }
    if {[dict exists $target $inst]} {
        return [dict get $target $inst]
    }
    dict set target $inst {}
    set pins [$inst getITerms]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set pins [list [$inst findITerm D]]
    }
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm $pins {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[is_global [$iterm getNet]]} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set location [cone_target [$other getInst]]
                if {$location ne ""} {
                    lassign $location x y
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                    incr count
                }
            }
        }
    }
    if {$count == 0} {
        dict unset target $inst
        return {}
    }
    dict set target $inst [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
    return [dict get $target $inst]
}
foreach inst $new_cells {
    cone_target $inst
}
# Cells without a placed input, such as tie cells or gates of the reset alone, follow the cells
# they connect to.
for {set pass 0} {$pass < 10} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $target $inst] && [dict get $target $inst] ne ""} {
            continue
        }
        set xs 0.0
        set ys 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [is_global $net]} {
                continue
            }
            foreach other [$net getITerms] {
                set location [cone_target [$other getInst]]
                if {$other ne $iterm && $location ne ""} {
                    lassign $location x y
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            dict set target $inst [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $target $inst] || [dict get $target $inst] eq ""} {
        error "eco: no placement target for [$inst getName]"
    }
    lassign [dict get $target $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# Each new flop takes the clock leaf and the scan enable of the nearest register of its own data
# cone that shares its clock in the resynthesized netlist, so that launch and capture see the
# same leaf. A flop whose cone reads no such register takes its neighbour's.
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc cone_registers {flop} {
    global start_cells clock_peer
    set found {}
    set seen [dict create]
    set stack [list [[$flop findITerm D] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[dict exists $start_cells [$driver getName]]} {
                    lappend found $driver
                } elseif {[dict exists $clock_peer $driver]} {
                    lappend found [dict get $clock_peer $driver]
                }
            } elseif {![dict exists $start_cells [$driver getName]]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend stack [$input getNet]
                    }
                }
            }
        }
    }
    return $found
}

set clock_peer [dict create]
set waiting [lrange $eco_patch_registers 0 end]
for {set pass 0} {$pass < 2} {incr pass} {
    foreach register $eco_patch_registers {
        set flop [$block findInst [string map {[ \\[ ] \\]} [lindex $register 0]]]
        if {[dict exists $clock_peer $flop]} {
            continue
        }
        set same_clock [dict create]
        foreach name [lindex $register 3] {
            dict set same_clock [string map {[ \\[ ] \\]} $name] 1
        }
        set candidates {}
        foreach peer [cone_registers $flop] {
            if {[dict exists $same_clock [$peer getName]]} {
                lappend candidates $peer
            }
        }
        if {![llength $candidates]} {
            if {$pass == 0} {
                continue
            }
            foreach name [dict keys $same_clock] {
                lappend candidates [$block findInst $name]
            }
        }
        set best ""
        foreach peer $candidates {
            if {$peer ne "NULL" && ($best eq "" || [distance $peer $flop] < [distance $best $flop])} {
                set best $peer
            }
        }
        if {$best eq ""} {
            error "eco: no clock peer for [$flop getName]"
        }
        connect_pin $flop CLK [[$best findITerm CLK] getNet]
        connect_pin $flop SE [[$best findITerm SE] getNet]
        dict set clock_peer $flop $best
        puts "eco: [$flop getName] clocked from [[[$best findITerm CLK] getNet] getName] as [$best getName]"
    }
}

# SCAN CHAIN
# The new flops join the chain of the nearest start flop on the first one's clock leaf whose
# output feeds the next stage's scan input directly, in a nearest-neighbour order.
proc direct_scan_load {flop} {
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return ""
}

set first_flop [lindex $new_flops 0]
set leaf [[$first_flop findITerm CLK] getNet]
set anchor ""
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $start_cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[direct_scan_load $inst] eq ""} {
        continue
    }
    if {$anchor eq "" || [distance $inst $first_flop] < [distance $anchor $first_flop]} {
        set anchor $inst
    }
}
if {$anchor eq ""} {
    error "eco: no flop on [$leaf getName] feeds a scan input directly"
}
set anchor_net [[$anchor findITerm QN] getNet]
set next_stage [direct_scan_load $anchor]
set order {}
set last $anchor
set left $new_flops
while {[llength $left]} {
    set best [lindex $left 0]
    foreach flop $left {
        if {[distance $flop $last] < [distance $best $last]} {
            set best $flop
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set last $best
}
set previous_net $anchor_net
foreach flop $order {
    connect_pin $flop SI $previous_net
    set previous_net [[$flop findITerm QN] getNet]
}
set next_flop [$next_stage getInst]
connect_pin $next_flop SI $previous_net
puts "eco: [llength $order] flops stitched between [$anchor getName] and [$next_flop getName]"

# The chain's report gets the new length. The chain is the one whose scan input port the
# anchor's scan path goes back to.
proc chain_start {inst} {
    for {set steps 0} {$steps < 100000} {incr steps} {
        set net [[$inst findITerm SI] getNet]
        while 1 {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "eco: the scan path into [$inst getName] has no driver"
            }
            set master [[$driver getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal]} {
                        set net [$iterm getNet]
                    }
                }
                continue
            }
            if {[string match SDFH* $master]} {
                set inst $driver
                break
            }
            error "eco: the scan path into [$inst getName] starts at $master [$driver getName]"
        }
    }
    error "eco: the scan path into [$inst getName] does not start"
}
set chain_port [chain_start $anchor]
if {![regexp {^scan_in\[(\d+)\]$} $chain_port -> chain]} {
    error "eco: the chain of [$anchor getName] starts at $chain_port"
}
set chain_in [open $::env(ECO_START_CHAINS)]
set chain_out [open $results/scan_chains.rpt w]
set found 0
foreach line [split [string trimright [read $chain_in] "\n"] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 6 && [lindex $fields 0] eq $chain} {
        set length [expr {[lindex $fields 2] + [llength $order]}]
        set line [format "%-6s %-10s %5d  %-40s %-40s %s" {*}[lrange $fields 0 1] $length {*}[lrange $fields 3 5]]
        puts "eco: chain $chain from $chain_port now has $length flops"
        incr found
    }
    puts $chain_out $line
}
close $chain_in
close $chain_out
if {$found != 1} {
    error "eco: chain $chain is not in the start's chain report"
}

# LEGALISATION
# Every start cell is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose

# BRANCHES OF GLOBAL SIGNALS
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![is_global $net]} {
            continue
        }
        set best $net
        set best_distance 1e18
        foreach branch [buffer_tree $net] {
            foreach other [$branch getITerms] {
                if {[$other isOutputSignal]} {
                    set gap [distance [$other getInst] $inst]
                    if {$gap < $best_distance} {
                        set best $branch
                        set best_distance $gap
                    }
                }
            }
        }
        if {$best ne $net} {
            connect_pin $inst [[$iterm getMTerm] getName] $best
            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName] to its branch [$best getName]"
        }
    }
}

# NEW BRANCHES OF START NETS
# With the setting on, a start net that gained new loads and kept start loads drives the new
# loads through one buffer of their own, placed by its driver. Repair below holds every start net
# that has start loads, so it sizes and buffers only the new branch, and no start load ends up
# behind a new buffer. A start net left with new loads alone is a new branch already.
proc start_loads {net} {
    global start_cells
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $start_cells [[$iterm getInst] getName]]} {
            incr count
        }
    }
    return $count
}

set branches {}
if {$isolate_new_loads} {
    set branch_buffer BUFx2_ASAP7_75t_R
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || ![dict exists $start_nets [$net getName]] || [start_loads $net] == 0} {
            continue
        }
        set driver ""
        set new_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && ![dict exists $start_cells [[$iterm getInst] getName]]} {
                lappend new_loads $iterm
            }
        }
        if {![llength $new_loads]} {
            continue
        }

        # A buffer can't stand on a macro's or a port's pin, so behind those it takes the place of
        # the new load nearest the driver.
        if {$driver ne "" && [[[$driver getInst] getMaster] getType] eq "CORE"} {
            lassign [[$driver getInst] getLocation] x y
        } else {
            set origin [expr {$driver ne "" ? [lrange [$driver getAvgXY] 1 2] : [lrange [[lindex [$net getBTerms] 0] getFirstPinLocation] 1 2]}]
            lassign $origin ox oy
            set nearest ""
            foreach load $new_loads {
                lassign [[$load getInst] getLocation] lx ly
                set gap [expr {abs($lx - $ox) + abs($ly - $oy)}]
                if {$nearest eq "" || $gap < $nearest} {
                    set nearest $gap
                    set x $lx
                    set y $ly
                }
            }
        }

        set index [llength $branches]
        set buffer [odb::dbInst_create $block [$db findMaster $branch_buffer] eco_branch_$index]
        set branch_net [odb::dbNet_create $block eco_branch_net_$index]
        connect_pin $buffer A $net
        connect_pin $buffer Y $branch_net
        foreach load $new_loads {
            connect_pin [$load getInst] [[$load getMTerm] getName] $branch_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        lappend branches $buffer
        puts "eco: [$net getName] keeps [start_loads $net] start loads, [llength $new_loads] new loads behind eco_branch_$index"
    }
    detailed_placement
    check_placement -verbose
    puts "eco: [llength $branches] start nets branched for their new loads"
}

# PATCH TIMING
# New nets carry placement estimates and the rest sign-off's extraction. The start's own paths
# are sign-off's, so only the patch's endpoints are judged here: the changed and new registers'
# data inputs and the scan inputs that the stitch rewired. Setup keeps 10 ps over the release's
# goal, for the placement estimates of the new nets.
set eco_patch_setup_margin 25
set eco_patch_hold_margin 5
estimate_parasitics -placement
foreach corner $timing_corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)/$corner.spef
}
eco_slacks "after the patch"

proc sta_pin {inst pin} {
    set found [sta::find_pin "[$inst getName]/$pin"]
    if {$found eq "NULL" || $found eq ""} {
        error "eco: the timer has no pin [$inst getName]/$pin"
    }
    return $found
}

set patch_endpoints {}
foreach endpoint $eco_patch_endpoints {
    lappend patch_endpoints [sta_pin [$block findInst [string map {[ \\[ ] \\]} [lindex $endpoint 0]]] D]
}
foreach flop [concat $order [list $next_flop]] {
    lappend patch_endpoints [sta_pin $flop SI]
}

proc patch_slacks {pins} {
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}
lassign [patch_slacks $patch_endpoints] setup hold
puts [format "eco patch endpoints: worst setup %.1f ps, worst hold %.1f ps over %d pins" $setup $hold [llength $patch_endpoints]]

# The cones were mapped without wires, and placed between the miss merge and the registers
# their adder chain drives long nets. Only the new cells and nets may be sized and buffered:
# every start cell and every net without a new pin is held.
set held_nets {}
foreach net [$block getNets] {
    set held [expr {![dict exists $touched_nets [$net getName]]}]
    if {$isolate_new_loads && [dict exists $start_nets [$net getName]] && [start_loads $net]} {
        set held 1
    }
    if {[$net getSigType] eq "SIGNAL" && $held} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
foreach inst $locked {
    $inst setDoNotTouch 1
}
if {$setup < $eco_patch_setup_margin || $hold < $eco_patch_hold_margin} {
    repair_design
    repair_timing -setup -skip_pin_swap -setup_margin $eco_patch_setup_margin
    repair_timing -hold -hold_margin $eco_patch_hold_margin
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    foreach corner $timing_corners {
        read_spef -corner $corner $::env(ECO_START_SPEF)/$corner.spef
    }
    lassign [patch_slacks $patch_endpoints] setup hold
    puts [format "eco patch endpoints after repair: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $locked {
    $inst setDoNotTouch 0
}
report_checks -path_delay max -to $patch_endpoints -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to $patch_endpoints -group_path_count 3 -digits 1
if {$setup < $eco_patch_setup_margin || $hold < $eco_patch_hold_margin} {
    error [format "eco: the patch's endpoints miss their margins (setup %.1f ps, hold %.1f ps)" $setup $hold]
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# INCREMENTAL ROUTE
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
connect_supplies
detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter 64
check_antennas -report_file $results/eco_antennas.rpt

# FILL
set fillers {}
foreach vt $vt_flavours {
    foreach cell $fill_cells {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
connect_supplies
check_placement

# MOVED CELLS
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [$inst getLocation]} {
        puts "eco: [$inst getName] moved"
        incr moved
    }
}
puts "eco: $moved start cells moved"

# DATABASE, NETLIST AND TIMING
save_stage 6_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $timing_corners {
    read_spef -corner $corner $results/6_final.spef
}
eco_slacks "after routing, the flow's extraction"
report_timing_summary $results/final_timing.rpt
report_level_utilisation
