set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set report $::env(HANDOFF_REPORT)
set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : {}}]
set platform $::env(FLOW_HOME)/platforms/asap7

set netlist $handoff/$level/$level.v
set spef $handoff/$level/$level.spef
set sdc $handoff/$level/${level}_${mode}_$corner.sdc
foreach path [list $netlist $spef $sdc] {
    if {![file exists $path]} {
        error "hand-off timing cannot run: $path is missing"
    }
}

# CLOCK GATES WITHOUT CONDITIONS
# Sign-off times the kit's clock gates without the when conditions of their timing arcs. With
# them, OpenSTA passes no clock through a gate whose SE is held at 1 and leaves the shift mode's
# gated registers unclocked, so the sequential groups are read from a copy without them.
proc gate_arcs_unconditional {source target} {
    set in [open $source]
    set out [open $target.[pid] w]
    set gate 0
    set depth 0
    set timing_depth -1
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^\s")]+)} $line -> cell]} {
            set gate [string match ICG* $cell]
        }
        if {$gate && $timing_depth < 0 && [regexp {^\s*timing\s*\(} $line]} {
            set timing_depth $depth
        }
        set skip [expr {$timing_depth >= 0 && [regexp {^\s*(when|sdf_cond)\s*:} $line]}]
        incr depth [expr {[regexp -all "\\\{" $line] - [regexp -all "\\\}" $line]}]
        if {$timing_depth >= 0 && $depth <= $timing_depth} {
            set timing_depth -1
        }
        if {!$skip} {
            puts $out $line
        }
    }
    close $in
    close $out
    file rename -force $target.[pid] $target
}

# LIBRARIES
# FF has a second, later SIMPLE release; the first is the one the layout was signed off with.
set unconditional $handoff/check/liberty
file mkdir $unconditional
foreach vt {R L SL} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]] 0]
        if {$group eq "SEQ"} {
            set copy $unconditional/[file tail $lib]
            gate_arcs_unconditional $lib $copy
            set lib $copy
        }
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach block $blocks {
    read_liberty $handoff/$block/${block}_$corner.lib
}

# DESIGN AND CONSTRAINTS
read_verilog $netlist
link_design $level
read_sdc $sdc
read_spef $spef

# Sign-off also times recovery, removal and clock gating, which no SDC command turns on.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# An endpoint that a lost port delay leaves unconstrained would not show in the worst slacks.
# Spare flops have their clocks tied low. An idle one, every input on its group's tie nets, may
# be unclocked. A spare flop that an ECO uses must be clocked, so it has no allowance even while
# its clock pin is still tied.
proc idle_spare_flop {name} {
    if {![regexp {^spare_(\d+)_flop\d+$} $name -> group]} {
        return 0
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![regexp "^spare_${group}_low\\d+\$" [get_full_name $net]]} {
            return 0
        }
    }
    return 1
}

sta::redirect_string_begin
set passed [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
set setup_report [sta::redirect_string_end]
puts -nonewline $setup_report
if {!$passed} {
    set spare_clocks 0
    set faults 0
    foreach line [split $setup_report \n] {
        if {$line eq "" || [regexp {^Warning: There (are \d+|is 1) unclocked register/latch pins?\.$} $line]} {
            continue
        }
        if {[regexp {^\s+(spare_\d+_flop\d+)/CLK$} $line -> flop]} {
            if {[idle_spare_flop $flop]} {
                incr spare_clocks
                continue
            }
            puts "handoff: $flop/CLK is unclocked, and $flop is in use"
        } elseif {![string match Warning:* $line]} {
            puts "handoff: not allowed: [string trim $line]"
        }
        incr faults
    }
    if {$faults} {
        error "the hand-off constraints leave endpoints unconstrained, registers unclocked or loops uncut"
    }
    if {$spare_clocks == 0} {
        error "the hand-off constraints failed the setup check and listed no pin"
    }
    puts "handoff: $spare_clocks idle spare flops with tied clocks are unclocked"
}

# FIGURES
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $report.hold.rpt

# Every endpoint's worst setup and hold path in each path group that reaches it. A crossing's
# register is in its clock's group and in the max delay's, so it has two lines.
set ends [open $report.ends w]
set count 0
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        puts $ends [format "%s\t%s\t%.4f" $side [string map {\\ {}} [get_full_name [$path_end pin]]] \
            [sta::time_sta_ui [$path_end slack]]]
        incr count
    }
}
close $ends
if {$count == 0} {
    error "hand-off timing found no endpoint"
}

set line [format "handoff %s %s %s setup_ps %.3f hold_ps %.3f" $level $mode $corner $setup $hold]
set writer [open $report w]
puts $writer $line
close $writer
puts $line
