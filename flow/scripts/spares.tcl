source [file join [file dirname [info script]] lib.tcl]

# START DATABASE
read_libraries
read_db $::env(SPARE_START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: the start already holds [$inst getName]"
    }
}
global_route -start_incremental
remove_fillers

# SPARE GROUPS
# Places and tie assignments come from flow/scripts/spare_plan.py. Every input, the flops'
# clocks among them, goes to a tie cell of the group; outputs stay open.
source $::env(SPARE_PLAN)
set spare_cells {}
set tie_nets [dict create]
foreach group $spare_groups {
    lassign $group index region cells
    foreach cell $cells {
        lassign $cell name master_name kind x y orient tie
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spare_cells $inst
        if {$kind eq "tie"} {
            set net [odb::dbNet_create $block $tie]
            [$inst findITerm $spare_tie_pin] connect $net
            dict set tie_nets $tie $net
        }
    }
    foreach cell $cells {
        lassign $cell name master_name kind x y orient tie
        if {$kind eq "tie"} {
            continue
        }
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect [dict get $tie_nets $tie]
            }
        }
    }
}
connect_supplies
puts "spares: [llength $spare_groups] groups, [llength $spare_cells] cells, [dict size $tie_nets] tie nets"

# LEGALITY
# The plan puts each cell on free sites. The placer checks that with every start cell locked,
# and may only shift a spare.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
set shifted 0
foreach group $spare_groups {
    foreach cell [lindex $group 2] {
        lassign $cell name master_name kind x y
        set location [[$block findInst $name] getLocation]
        if {[lindex $location 0] != $x || [lindex $location 1] != $y} {
            incr shifted
        }
    }
}
puts "spares: $shifted spare cells shifted by legalisation"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# INCREMENTAL ROUTE
global_route -end_incremental
detailed_route -output_drc $results/spare_drc.rpt -droute_end_iter 64
check_antennas -report_file $results/spare_antennas.rpt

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

# START CELLS
set moved 0
set resized 0
set removed 0
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "spares: $name removed"
        incr removed
        continue
    }
    lassign [dict get $start_cells $name] location master_name
    if {[$inst getLocation] ne $location} {
        puts "spares: $name moved"
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        puts "spares: $name resized"
        incr resized
    }
}
puts "spares: start cells moved $moved, resized $resized, removed $removed"
if {$moved || $resized || $removed} {
    error "spares: start cells changed"
}

# DATABASE, NETLIST AND TIMING
save_stage 6_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
estimate_parasitics -placement
foreach corner $timing_corners {
    read_spef -corner $corner $results/6_final.spef
}
puts [format "spares after routing, the flow's extraction: worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_timing_summary $results/final_timing.rpt
report_level_utilisation
