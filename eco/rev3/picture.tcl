source [file join [file dirname [info script]] .. .. flow scripts lib.tcl]
read_libraries
read_def $::env(FLOW_DEF)
source $::env(MECO_PLAN)

# USED SPARES AND CHANGED NETS
set block [ord::get_db_block]
set cells [dict create]
foreach row $meco_pins {
    set name [lindex $row 0]
    if {[string match spare_* $name]} {
        dict set cells $name 1
    }
}
foreach name [dict keys $cells] {
    gui::highlight_inst $name 3
}
set nets [split [string trim [read [open $::env(MECO_TOUCHED)]]] \n]
foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
        error "picture: no net $name"
    }
    gui::highlight_net $name 1
}
puts "picture: [dict size $cells] used spare cells, [llength $nets] changed nets"

# Other wires would hide the change, so only cells, macros and the highlight are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(FLOW_RESOLUTION) {*}$options -area $::env(MECO_AREA) $::env(FLOW_IMAGE)
