# SCAN STITCH
# After the first global placement the scan flops of each clock are strung along a serpentine
# over the die and the path is cut into equal chains, so chains stay short and never change
# clock. Synchronizer flops travel as one unit, first stage ahead of the second, so that no
# chain ends on a first stage.
set block [ord::get_db_block]
set stripe [ord::microns_to_dbu 10.0]

proc pass_through_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set iterm [pass_through_input [$driver getInst]]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Flops whose D a flop's QN reaches through at most three gates. The reset gate between the
# stages of a synchronizer is one of them.
proc flops_driven {flop} {
    set reached {}
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match SDFH* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend reached $inst
                    }
                } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $reached
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Branch and bound over the assignments of pieces to chains; eight chains give 40,320 orders at most.
proc assign_pieces {cost order sum best_cost_name best_order_name} {
    upvar $best_cost_name best_cost $best_order_name best_order
    set position [llength $order]
    if {$position == [llength $cost]} {
        if {$sum < $best_cost} {
            set best_cost $sum
            set best_order $order
        }
        return
    }
    for {set piece 0} {$piece < [llength $cost]} {incr piece} {
        if {$piece in $order} {
            continue
        }
        set next [expr {$sum + [lindex $cost $piece $position]}]
        if {$next < $best_cost} {
            assign_pieces $cost [concat $order $piece] $next best_cost best_order
        }
    }
}

# Port to first SI, QN to SI along the piece, last QN to the block pin or, by a buffer, to scan_out
proc stitch_chain {chain piece next} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$next ne ""} {
        lassign [split $next /] inst_name pin_name
        set target [[$block findInst $inst_name] findITerm $pin_name]
        $target disconnect
    }
    foreach flop $piece {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net [$flop findITerm QN]]
    }
    if {$next ne ""} {
        $target connect $net
        return
    }

    # The RTL ties scan_out low. The port gets a net of its own, driven by a buffer from the
    # last flop, and the tie cell goes once nothing else reads it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
    $port connect $port_net
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        set readers 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {!$readers} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [centre [lindex $piece end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# FLOPS BY CLOCK
set units_by_clock {}
set sync_groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan flop [$inst getName] has no clock port behind it"
    }
    set wrapper ""
    foreach pattern $sync_instances {
        if {[regexp {^(.*?)[./][^./]+$} [$inst getName] -> prefix] && [string match $pattern $prefix]} {
            set wrapper $prefix
        }
    }
    if {$wrapper ne ""} {
        dict lappend sync_groups $clock|$wrapper $inst
    } else {
        dict lappend units_by_clock $clock [list $inst]
    }
}

# SYNCHRONIZERS
dict for {key flops} $sync_groups {
    set clock [lindex [split $key |] 0]
    set ordered {}
    set rest $flops
    while {[llength $rest]} {
        set first ""
        foreach candidate $rest {
            set fed 0
            foreach other $rest {
                if {$other ne $candidate && $candidate in [flops_driven $other]} {
                    set fed 1
                }
            }
            if {!$fed} {
                set first $candidate
                break
            }
        }
        if {$first eq ""} {
            error "synchronizer [lindex [split $key |] 1] has no first stage"
        }
        lappend ordered $first
        set rest [lsearch -all -inline -not -exact $rest $first]
    }
    dict lappend units_by_clock $clock $ordered
}

# CHAINS BY CLOCK
set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %-40s %-40s %s" chain clock flops first last "continues into"]
set chains_by_clock {}
foreach {chain plan} $scan_chains {
    dict lappend chains_by_clock [lindex $plan 0] $chain
}
dict for {clock chains} $chains_by_clock {
    if {![dict exists $units_by_clock $clock]} {
        error "no scan flops on clock $clock"
    }

    # Serpentine: stripes across the die, west to east and back
    set keyed {}
    foreach unit [dict get $units_by_clock $clock] {
        lassign [centre [lindex $unit 0]] x y
        set band [expr {$y / $stripe}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    set path {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend path [lindex $item 2]
    }

    # Equal pieces of units
    set total 0
    foreach unit $path {
        incr total [llength $unit]
    }
    set count [llength $chains]
    set pieces {}
    set piece {}
    set taken 0
    foreach unit $path {
        lappend piece $unit
        incr taken [llength $unit]
        if {[llength $pieces] < $count - 1 && $taken >= $total * ([llength $pieces] + 1) / $count} {
            lappend pieces $piece
            set piece {}
        }
    }
    lappend pieces $piece

    # Ends of each chain: its scan_in port, and its scan_out port or the block pin it feeds
    set starts {}
    set ends {}
    foreach chain $chains {
        lappend starts [box_centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
        set next [lindex [dict get $scan_chains $chain] 1]
        if {$next ne ""} {
            lassign [split $next /] inst_name pin_name
            lappend ends [box_centre [[[$block findInst $inst_name] findITerm $pin_name] getBBox]]
        } else {
            lappend ends [box_centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
        }
    }

    # Pieces to chains for the least wire from port to piece to chain end. A piece may run
    # either way, unit by unit, so a synchronizer keeps its first stage ahead.
    set cost {}
    foreach piece $pieces {
        set first [centre [lindex $piece 0 0]]
        set last [centre [lindex $piece end 0]]
        set row {}
        foreach start $starts end $ends {
            lappend row [expr {min([distance $start $first] + [distance $last $end], \
                                   [distance $start $last] + [distance $first $end])}]
        }
        lappend cost $row
    }
    set best_cost 1e30
    set best_order {}
    assign_pieces $cost {} 0 best_cost best_order

    # Stitch
    foreach chain $chains start $starts end $ends piece_index $best_order {
        set piece [lindex $pieces $piece_index]
        set first [centre [lindex $piece 0 0]]
        set last [centre [lindex $piece end 0]]
        if {[distance $start $last] + [distance $first $end] < [distance $start $first] + [distance $last $end]} {
            set piece [lreverse $piece]
        }
        set flops [concat {*}$piece]
        set next [lindex [dict get $scan_chains $chain] 1]
        stitch_chain $chain $flops $next
        puts $report [format "%-6s %-8s %7d  %-40s %-40s %s" $chain $clock [llength $flops] \
            [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]] \
            [expr {$next ne "" ? $next : "scan_out\[$chain\]"}]]
    }
    dict unset units_by_clock $clock
}
close $report
if {[dict size $units_by_clock]} {
    error "scan flops on clocks without a chain: [dict keys $units_by_clock]"
}
puts "scan chains: [llength [dict keys $scan_chains]] stitched, see $results/scan_chains.rpt"
