source [file join [file dirname [info script]] .. flow scripts lib.tcl]
read_libraries
read_def $::env(FLOW_DEF)

# ECO CELLS
# The cones, their repair buffers and the new flops: every cell that the start did not have.
set start [dict create]
set file [open $::env(ECO_START_DEF)]
set components 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$components && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
        dict set start $name 1
    }
}
close $file
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]] \
        && ![string match DECAP* [[$inst getMaster] getName]]} {
        lappend added $inst
    }
}
puts "picture: [llength $added] cells of the ECO"
foreach inst $added {
    gui::highlight_inst [$inst getName]
}

# Wires would hide the cells, so only cells, macros and the highlight are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
set die [[ord::get_db_block] getDieArea]
save_image -resolution $::env(FLOW_RESOLUTION) {*}$options \
    -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    $::env(FLOW_IMAGE)

# A closer view of the box around them, with a margin of 20 um
set first [[lindex $added 0] getBBox]
lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x0 y0 x1 y1
foreach inst $added {
    set cell_box [$inst getBBox]
    set x0 [expr {min($x0, [$cell_box xMin])}]
    set y0 [expr {min($y0, [$cell_box yMin])}]
    set x1 [expr {max($x1, [$cell_box xMax])}]
    set y1 [expr {max($y1, [$cell_box yMax])}]
}
set margin 20.0
save_image -resolution 0.1 {*}$options \
    -area [list [expr {[microns $x0] - $margin}] [expr {[microns $y0] - $margin}] \
               [expr {[microns $x1] + $margin}] [expr {[microns $y1] + $margin}]] \
    $::env(FLOW_DETAIL_IMAGE)
