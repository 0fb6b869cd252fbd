set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
# A level's own scripts and settings stand in flow/LEVEL/. A build of another grade names its
# own folder in FLOW_LEVEL_DIR, whose scripts read the level's and change what differs.
set level_dir [expr {[info exists ::env(FLOW_LEVEL_DIR)] && $::env(FLOW_LEVEL_DIR) ne "" ?
    [file normalize $::env(FLOW_LEVEL_DIR)] : "$flow_dir/$level"}]
source $level_dir/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# The tool's hooks (tools/), where the tool's commands differ from OpenROAD's
foreach hook [expr {[info exists ::env(FLOW_TOOL_HOOKS)] ? $::env(FLOW_TOOL_HOOKS) : {}}] {
    source $hook
}

# LIBRARIES AND CONSTRAINTS
# A level that lists timing_corners in its settings is timed and repaired at all of them at
# once. A single corner, as for a timing view, is read without corner names.
proc read_libraries {{corners {}}} {
    global platform vt_flavours macro_masters
    if {$corners eq ""} {
        set corners [expr {[info exists ::timing_corners] ? $::timing_corners : "SS"}]
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    foreach lef [flow_env_list FLOW_BLOCK_LEF] {
        read_lef $lef
    }

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach file [corner_libraries $corner] {
            read_liberty {*}$option $file
        }
    }
}

# Every flavour the netlist may hold. The fakeram views are typical only and serve every corner.
proc corner_libraries {corner} {
    global platform vt_flavours macro_masters
    set files {}
    foreach vt $vt_flavours {
        foreach group {SIMPLE AO OA INVBUF SEQ} {
            # FF has a second, later SIMPLE release beside the one that sign-off reads
            lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]] 0]
        }
    }
    foreach master $macro_masters {
        lappend files $platform/lib/NLDM/$master.lib
    }
    foreach lib [flow_env_list FLOW_BLOCK_LIB] {
        lappend files [string map [list _SS.lib _$corner.lib] $lib]
    }
    return $files
}

proc flow_env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

proc read_constraints {} {
    global platform
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which stops the grid's drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    # Clock wires are estimated on M5, where the tree is routed.
    set_wire_rc -clock -layer M5
    # Repairs keep to the cells that synthesis may use. Scan flops come only from the swap and
    # clock gates only from the RTL.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
    # A level's settings may give repair more sizes of the scan flop (repair_flop_masters).
    if {[info exists ::repair_flop_masters]} {
        unset_dont_use $::repair_flop_masters
    }
}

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

proc check_constraints {} {
    sta::redirect_string_begin
    set passed [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
    set report [sta::redirect_string_end]
    puts -nonewline $report
    if {$passed} {
        return
    }
    set spare_clocks 0
    set faults 0
    foreach line [split $report \n] {
        if {$line eq "" || [regexp {^Warning: There (are \d+|is 1) unclocked register/latch pins?\.$} $line]} {
            continue
        }
        if {[regexp {^\s+(spare_\d+_flop\d+)/CLK$} $line -> flop]} {
            if {[idle_spare_flop $flop]} {
                incr spare_clocks
                continue
            }
            puts "constraints: $flop/CLK is unclocked, and $flop is in use"
        } elseif {![string match Warning:* $line]} {
            puts "constraints: not allowed: [string trim $line]"
        }
        incr faults
    }
    if {$faults} {
        error "constraints leave endpoints unconstrained, registers unclocked or loops uncut"
    }
    if {$spare_clocks == 0} {
        error "constraints: the setup check failed and listed no pin"
    }
    puts "constraints: $spare_clocks idle spare flops with tied clocks are unclocked"
}

# STAGES
# Behind the clock tree the SDC is read with the tree marked built, so that port delays count
# from the mean clock arrival at the registers.
proc open_stage {name {corners {}}} {
    global results
    read_libraries $corners
    read_db $results/$name.odb
    set ::clock_tree_built [expr {[string index $name 0] >= 4}]
    read_constraints
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {$name ne "2_floorplan"} {
        check_constraints
    }
}

# Cells added by a stage join the supply nets, and a supply pin left open stops the flow.
proc connect_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are on no net"
    }
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

# UNITS AND GRIDS
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "site $name not found"
}

# MACROS
# Standard-cell area of the netlist, each flop counted as the scan twin that replaces it
proc netlist_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
            set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_insts {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Macros of one master, as a dict from the name of their wrapper instance to the macro
proc macros_by_wrapper {master_name} {
    set found {}
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp {^(.*)[./]u_macro$} [$inst getName] -> wrapper]} {
            error "macro [$inst getName] is not inside a wrapper"
        }
        dict set found $wrapper $inst
    }
    return $found
}

proc place_planned_macro {inst x y orient} {
    global macro_halo
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set halo [ord::microns_to_dbu $macro_halo]
    $inst setHalo $halo $halo $halo $halo 0
}

# Row pieces that lie wholly under a placement blockage would still get end caps and taps there.
proc drop_rows_under_blockages {} {
    global macro_halo
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
    set block [ord::get_db_block]
    set dropped 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
                [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
                odb::dbRow_destroy $row
                incr dropped
                break
            }
        }
    }
    puts "rows: $dropped pieces under blockages dropped"
}

# REPORTS
# Standard cells (taps included) and macros over the core, or over a box of it without some masters
proc report_utilisation {label {box {}} {leave_out {}}} {
    set block [ord::get_db_block]
    if {$box eq ""} {
        set core [$block getCoreArea]
        set box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    }
    lassign $box x0 y0 x1 y1
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $leave_out} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set share [expr {($cells + $macros) / $box_area}]
    puts [format "utilisation %s: %.1f%% (cells %.0f um2, macros %.0f um2, over %.2f x %.2f um = %.0f um2)" \
        $label [expr {100.0 * $share}] $cells $macros [expr {$x1 - $x0}] [expr {$y1 - $y0}] $box_area]
    return $share
}

# The core, and at the top the column between the partition pairs without the partitions
proc report_level_utilisation {} {
    set share [report_utilisation core]
    set core [[ord::get_db_block] getCoreArea]
    set west {}
    set east {}
    set blocks {}
    foreach inst [macro_insts] {
        set master [$inst getMaster]
        if {[string match fakeram* [$master getName]]} {
            continue
        }
        lappend blocks [$master getName]
        set box [$inst getBBox]
        if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
            lappend west [$box xMax]
        } else {
            lappend east [$box xMin]
        }
    }
    if {[llength $west] && [llength $east]} {
        set box [list [microns [tcl::mathfunc::max {*}$west]] [microns [$core yMin]] \
                      [microns [tcl::mathfunc::min {*}$east]] [microns [$core yMax]]]
        set share [report_utilisation column $box $blocks]
    }
    return $share
}

# Worst setup and hold end and the clock arrivals at each corner of the session
proc report_corners {} {
    if {![info exists ::timing_corners] || [llength $::timing_corners] < 2} {
        return
    }
    foreach corner $::timing_corners {
        puts "corner $corner"
        report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
        report_clock_latency -scenes $corner -digits 1
    }
}

proc report_timing_summary {file} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end > $file
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} >> $file
}

# RAM CLOCK GATES
# Each RAM's clock comes through a clock gate of its own (the wrapper's u_clock_gate), which
# opens only in the cycles in which the RAM reads or writes. The gate of each RAM, as a list of
# {gate instance, the RAM's clock pin}; a RAM whose clock is not driven by a gate stops the flow.
proc ram_clock_gates {} {
    set gates {}
    foreach inst [macro_insts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "RAM [$inst getName] has no clock gate of its own in front of its clock pin"
        }
        if {[llength [$net getITerms]] != 2} {
            error "clock gate [[$driver getInst] getName] drives more than its RAM"
        }
        lappend gates [list [$driver getInst] $iterm]
    }
    return $gates
}

# Takes the gates' clock pins off the clock net, so that the tree builder builds the register
# tree without them; returns the gates.
proc hold_back_ram_gates {clock_net} {
    set gates [ram_clock_gates]
    foreach gate $gates {
        set clock_pin [[lindex $gate 0] findITerm CLK]
        if {[$clock_pin getNet] ne $clock_net} {
            error "clock gate [[lindex $gate 0] getName] is not on [$clock_net getName]"
        }
        $clock_pin disconnect
    }
    return $gates
}

# Ungated leaf buffers of a register tree: buffers below a net that drive scan flops' clock pins
proc ungated_leaf_buffers {net} {
    set ungated {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            lappend ungated $inst
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    set leaves {}
    foreach inst $ungated {
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

# Hangs each RAM's gate in the register tree: its clock pin goes on the net that feeds the leaf
# buffer nearest the RAM's clock pin (levels 1), or on the net that many buffers further up
# that leaf's branch, and the gate, sized to drive the RAM's pin as a leaf buffer drives its
# flops, stands beside that pin. Its enable path then ends next to the RAM's own enable pin.
proc hang_ram_gates {gates leaves gate_cell {levels 1}} {
    set master [[ord::get_db] findMaster $gate_cell]
    if {$master eq "NULL"} {
        error "no clock gate cell $gate_cell"
    }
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
        for {set level 1} {$level < $levels} {incr level} {
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "clock: the branch above [$nearest getName] has fewer than $levels buffer levels"
            }
            set feed [[[$driver getInst] findITerm A] getNet]
        }
        [$inst findITerm CLK] connect $feed
        $inst swapMaster $master
        set side [expr {[[$iterm getInst] getOrient] in {R180 MY} ? 2.0 : -2.0}]
        $inst setLocation [ord::microns_to_dbu [expr {[microns $ram_x] + $side}]] $ram_y
        $inst setPlacementStatus PLACED
    }
    puts "clock: [llength $gates] RAM clock gates ($gate_cell) hung $levels buffer level(s) above the flops, beside their RAMs"
}
