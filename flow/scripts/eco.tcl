source [file join [file dirname [info script]] lib.tcl]
open_stage 5_route

# EXTRACTED WIRES
# Every corner of the session gets the routed parasitics. The rule file has one process corner,
# so the same SPEF serves each, as it does in sign-off.
foreach corner $timing_corners {
    read_spef -corner $corner $results/5_route.spef
}

# Worst setup and hold over the session's corners, in ps
proc eco_slacks {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    return [list $setup $hold]
}

proc report_eco_slacks {label} {
    lassign [eco_slacks] setup hold
    puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps, setup tns %.1f ps" $label $setup $hold \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    report_corners
}

report_eco_slacks before

# REPAIR
# The cells that are there before the repair stay where the router left them: they are locked
# while the detailed placer legalises the new and resized cells. A level's own steps, in
# flow/LEVEL/eco.tcl, come first and set eco_changed when they edit the netlist.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set eco_changed 0
global_route -start_incremental
if {[file exists $level_dir/eco.tcl]} {
    source $level_dir/eco.tcl
}

# NOTHING TO REPAIR
# A routed database that meets both margins, with no edit of the level's own, passes through
# unchanged.
lassign [eco_slacks] setup hold
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && !$eco_changed} {
    puts [format "eco: nothing to repair (setup %.1f ps against %.1f, hold %.1f ps against %.1f); 5_route passes through unchanged" \
        $setup $eco_setup_margin $hold $eco_hold_margin]
    foreach suffix {odb def spef} {
        file copy -force $results/5_route.$suffix $results/5_eco.$suffix
    }
    exit 0
}
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set moved {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend moved $name
    }
}
puts "eco: [llength $moved] new or resized cells, [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
connect_supplies

# INCREMENTAL ROUTE
detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter 64
check_antennas -report_file $results/eco_antennas.rpt

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 5_eco

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_eco.spef
foreach corner $timing_corners {
    read_spef -corner $corner $results/5_eco.spef
}
report_eco_slacks after
report_timing_summary $results/eco_timing.rpt
report_level_utilisation
