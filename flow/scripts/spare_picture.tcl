source [file join [file dirname [info script]] lib.tcl]
read_libraries
read_def $::env(FLOW_DEF)

# SPARE CELLS
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
if {[llength $spares] == 0} {
    error "picture: no spare cell in $::env(FLOW_DEF)"
}
puts "picture: [llength $spares] spare cells"
foreach inst $spares {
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
