# TIMING CORRELATION
# One stage's database timed under several parasitics, endpoint by endpoint
# (flow/timing_correlation.py): CORRELATION_SOURCES lists placement, global_route or SPEF files;
# for each, the worst hold and setup slack of every endpoint under CORRELATION_SLACK_MAX ps goes
# to CORRELATION_OUT.<n>.<min|max>.tsv.
source [file join [file dirname [info script]] lib.tcl]
open_stage $::env(CORRELATION_STAGE)
set index 0
foreach source $::env(CORRELATION_SOURCES) {
    if {$source eq "placement"} {
        estimate_parasitics -placement
    } elseif {$source eq "global_route"} {
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
        foreach {layers adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layers $adjustment
        }
        global_route
        estimate_parasitics -global_routing
    } else {
        foreach corner $timing_corners {
            read_spef -corner $corner $source
        }
    }
    foreach delay {min max} {
        set out [open $::env(CORRELATION_OUT).$index.$delay.tsv w]
        set count 0
        foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                              -slack_max $::env(CORRELATION_SLACK_MAX)] {
            puts $out [format "%s\t%.2f" [string map {\\ {}} [get_full_name [$path_end pin]]] \
                [sta::time_sta_ui [$path_end slack]]]
            incr count
        }
        close $out
        puts "correlation: $source $delay: $count endpoints"
    }
    incr index
}
