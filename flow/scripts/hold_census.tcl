# HOLD CENSUS
# Two sessions of one census of the hold buffers that a repair added (flow/hold_census.py).
#   CENSUS_PASS=trace  on the database after the repair: every endpoint that each listed buffer
#                      leads to through buffers alone, with its class
#   CENSUS_PASS=slack  on the database before it, timed as the repair timed it: the hold slack
#                      of every endpoint under CENSUS_SLACK_MAX ps
source [file join [file dirname [info script]] lib.tcl]
set pass $::env(CENSUS_PASS)
set stage $::env(CENSUS_STAGE)
set out [open $::env(CENSUS_OUT) w]

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The class of a sink pin that is not a buffer's input
proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match fakeram* $master]} {
        return sram
    }
    if {[[$inst getMaster] isBlock]} {
        return partition
    }
    if {[string match ICG* $master]} {
        return clock_gate
    }
    if {[string match SDF* $master] || [string match DFF* $master]} {
        if {$pin eq "D" && [driven_by_port $iterm]} {
            return register_port
        }
        return flop
    }
    return logic
}

# Whether an input pin is fed from an input port through buffers alone
proc driven_by_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq "" || ![is_buffer [$driver getInst]]} {
            return 0
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return 0
}

if {$pass eq "trace"} {
    read_libraries
    read_db $results/$stage.odb
    set block [ord::get_db_block]
    set names [split [string trim [read [open $::env(CENSUS_BUFFERS)]]] "\n"]
    foreach name $names {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} {
            error "census: buffer $name is not in $stage"
        }
        set pending [list [[$buffer findITerm Y] getNet]]
        set found 0
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach bterm [$net getBTerms] {
                puts $out "$name\t[$bterm getName]\toutput_port"
                incr found
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    lappend pending [[$inst findITerm Y] getNet]
                } else {
                    puts $out "$name\t[$inst getName]/[[$iterm getMTerm] getName]\t[endpoint_class $iterm]"
                    incr found
                }
            }
        }
        if {!$found} {
            error "census: buffer $name leads to no endpoint"
        }
    }
    puts "census: traced [llength $names] buffers in $stage"
} elseif {$pass eq "slack"} {
    # The stage before the repair, timed as the repair timed it: after the tree on global routes
    # (the route stage repairs setup first), after routing on the extracted wires.
    open_stage $stage
    if {$::env(CENSUS_PARASITICS) eq "placement"} {
        estimate_parasitics -placement
    } elseif {$::env(CENSUS_PARASITICS) eq "global_route"} {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
        foreach {layers adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layers $adjustment
        }
        global_route
        estimate_parasitics -global_routing
        repair_timing -setup -skip_pin_swap
    } else {
        foreach corner $timing_corners {
            read_spef -corner $corner $::env(CENSUS_PARASITICS)
        }
    }
    set count 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max $::env(CENSUS_SLACK_MAX)] {
        set pin [get_full_name [$path_end pin]]
        puts $out [format "%s\t%.2f" [string map {\\ {}} $pin] [sta::time_sta_ui [$path_end slack]]]
        incr count
    }
    puts "census: $count endpoints under $::env(CENSUS_SLACK_MAX) ps of hold slack in $stage"
} else {
    error "census: unknown pass $pass"
}
close $out
