source [file join [file dirname [info script]] lib.tcl]

# A copy of a routed level with one input pin moved onto another net that the level already
# has (FAULT_MOVE "instance pin net"), or unchanged when FAULT_MOVE is empty. Its netlist is
# written before the check, so that the hand-off read-back can be given the same copy.
read_libraries
read_db $::env(FAULT_START)
set block [ord::get_db_block]

# FAULT
set move [expr {[info exists ::env(FAULT_MOVE)] ? $::env(FAULT_MOVE) : {}}]
if {[llength $move]} {
    lassign $move inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "fault: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    # "@INSTANCE/PIN" names the net on another instance's pin.
    if {[regexp {^@(.+)/([^/]+)$} $net_name -> other_name other_pin]} {
        set other [$block findInst $other_name]
        if {$other eq "NULL" || [$other findITerm $other_pin] eq "NULL"} {
            error "fault: no pin $other_pin on $other_name"
        }
        set net_name [[[$other findITerm $other_pin] getNet] getName]
    }
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "fault: $inst_name has no connected pin $pin_name, or there is no net $net_name"
    }
    set from [[$iterm getNet] getName]
    # The grade keeps its spares and their tie nets from repair (dont_touch), which also bars this edit.
    foreach object [list $inst $net [$iterm getNet]] {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    puts "fault: $inst_name/$pin_name moved from $from to $net_name"
}

# NETLIST
# Written as the final stage writes it, so that the unchanged copy matches the level's own.
set fillers {}
foreach vt $vt_flavours {
    foreach cell $fill_cells {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/6_final.v

# CONSTRAINTS
# Read as the views and the spare stage read the final database.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints
puts "fault: constraints check passed"
