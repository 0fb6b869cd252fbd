source [file join [file dirname [info script]] lib.tcl]

# One corner a session, or every view would take the slow clock-to-output. The SDC is read
# without its driving cell, which the model would otherwise add to every arc.
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
open_stage $stage $corner
if {[string match 6_* $stage]} {
    read_spef $results/$stage.spef
} else {
    estimate_parasitics -placement
}

file mkdir $results/views
write_timing_model -library_name ${level}_$corner $results/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}
