# SPARE GROUPS OF THE 1.2 GHZ GRADE
# The groups go in with the placement, ahead of the clock tree: the plan (flow/scripts/spare_plan.py
# on the placed DEF, with flow/spares.toml) puts each cell on free sites beside the control units
# and over the logic area. Every input, the flops' clocks among them, goes to a tie cell of its
# group, and outputs stay open. Repair must leave the groups as planned, so cells and tie nets
# are kept from it.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: the placement already holds [$inst getName]"
    }
}
source $::env(FLOW_SPARE_PLAN)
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
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}
connect_supplies
puts "spares: [llength $spare_groups] groups, [llength $spare_cells] cells, [dict size $tie_nets] tie nets, placed ahead of the clock tree"
