source [file join [file dirname [info script]] lib.tcl]
read_libraries
read_def $::env(FLOW_DEF)

# HIGHLIGHTS
# PICTURE_CELLS holds pairs of a highlight group (0 to 7) and an instance pattern.
set block [ord::get_db_block]
foreach {group pattern} $::env(PICTURE_CELLS) {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            gui::highlight_inst [$inst getName] $group
            incr count
        }
    }
    if {$count == 0} {
        error "picture: no instance matches $pattern"
    }
    puts "picture: group $group, $count instances of $pattern"
}

# Wires would hide the highlights, so only cells, macros and pins are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
set die [$block getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
save_image -resolution $::env(FLOW_RESOLUTION) {*}$options -area $area $::env(FLOW_IMAGE)
