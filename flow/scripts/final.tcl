source [file join [file dirname [info script]] lib.tcl]
open_stage 5_eco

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

# EXTRACTION AND TIMING
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $timing_corners {
    read_spef -corner $corner $results/6_final.spef
}
report_worst_slack -min -digits 1
report_corners
report_timing_summary $results/final_timing.rpt
report_level_utilisation
