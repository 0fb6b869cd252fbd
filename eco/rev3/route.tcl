source [file join [file dirname [info script]] .. .. flow scripts lib.tcl]

# SCRATCH SESSION
# From the DEF, since special wires on signal nets do not survive a read from the database.
# Every routed net that the ECO does not touch becomes special, its wire turned into special
# shapes, so that both routers take it as fixed.
read_libraries
read_def $results/meco_pins.def
set block [ord::get_db_block]
set touched [dict create]
foreach name [split [string trim [read [open $results/meco_touched.txt]]] \n] {
    dict set touched $name 1
}

source $::env(MECO_PLAN)

# CLOCK BRANCH
# The leaf's own wire is held like the others. Its driver and the new sink go on a net of
# their own, whose wiring is added to the leaf's afterwards.
set clock_net [$block findNet $meco_clock_net]
set branch [odb::dbNet_create $block rev3_clock_branch]
$branch setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {$inst_name eq $meco_clock_driver || $inst_name eq $meco_flop} {
        $iterm disconnect
        $iterm connect $branch
    }
}
if {[llength [$branch getITerms]] != 2} {
    error "meco route: the clock branch has [llength [$branch getITerms]] pins"
}
dict unset touched $meco_clock_net
dict set touched rev3_clock_branch 1

set held 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "meco route: $held nets held, [dict size $touched] to route"

# ROUTE
# The layers and adjustments of the level's route stage, clock nets from M4 up.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route
detailed_route -output_drc $results/meco_drc.rpt -droute_end_iter 64
write_def $results/meco_route.def
