source [file join [file dirname [info script]] .. .. flow scripts lib.tcl]

# FINAL DATABASE
read_libraries
read_def $results/6_final.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_antennas -report_file $results/meco_antennas.rpt

set fillers {}
foreach vt $vt_flavours {
    foreach cell $fill_cells {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
write_db $results/6_final.odb
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/6_final.v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
estimate_parasitics -placement
foreach corner $timing_corners {
    read_spef -corner $corner $results/6_final.spef
}
puts [format "meco after routing, the flow's extraction: worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_timing_summary $results/final_timing.rpt
foreach name {spare_26_flop0 u_config_registers.read_data[0]$_DFFE_PP_ u_config_registers.read_data[2]$_DFFE_PP_} {
    set pin [sta::find_pin "[string map {[ \\[ ] \\]} $name]/D"]
    report_checks -to $pin -path_delay max -format full_clock_expanded -digits 1
    report_checks -to $pin -path_delay min -digits 1
}
