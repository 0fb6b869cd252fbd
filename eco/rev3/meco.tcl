source [file join [file dirname [info script]] .. .. flow scripts lib.tcl]

# START DATABASE
read_libraries
read_db $::env(MECO_START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# PIN CHANGES
# Only spare cells and existing nets are used; rev3_* nets are created here.
source $::env(MECO_PLAN)
set touched [dict create]
set new_nets 0
foreach row $meco_pins {
    lassign $row inst_name pin net_name
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        error "meco: no instance $inst_name"
    }
    if {![string match spare_* $inst_name] && [$inst getPlacementStatus] eq "NONE"} {
        error "meco: $inst_name is not placed"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "meco: no pin $inst_name/$pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match rev3_* $net_name]} {
            error "meco: no net $net_name in the start"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr new_nets
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            error "meco: $inst_name/$pin is already on $net_name"
        }
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
}
puts "meco: [llength $meco_pins] pins moved, $new_nets new nets, [dict size $touched] nets touched"

# A used spare must have left its tie nets on every input.
foreach row $meco_pins {
    set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $row 0]]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low* [$net getName]] && [$iterm isInputSignal]} {
            error "meco: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

# HELD WIRES
# The detailed router rips up neighbours to mend its own spacing errors. The touched nets are
# routed in a session of their own (eco/rev3/route.tcl), in which every other wire is fixed.
# The clock leaf keeps its wire, and only a branch to the new sink is routed.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$name ne $meco_clock_net && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $results/meco_pins.def
set list [open $results/meco_touched.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
