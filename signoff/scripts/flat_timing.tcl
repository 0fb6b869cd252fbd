# Flat timing of the top with every partition copy read from its own signed-off netlist and parasitics.
# Inputs come from the environment: FLAT_TOP and FLAT_PARTITION (sign-off output folders),
# FLAT_MODE (func or shift), FLAT_CORNER (SS or FF) and FLAT_REPORT.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set partition_dir $::env(FLAT_PARTITION)
set report $::env(FLAT_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach path [list $top_dir/layout/final.v $partition_dir/layout/final.v \
                  $top_dir/parasitics/$corner.spef $partition_dir/parasitics/$corner.spef] {
  if {![file exists $path]} {
    error "flat timing cannot run: $path is missing"
  }
}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLISTS AND PARASITICS
read_verilog $partition_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design embedding_cache

read_spef $top_dir/parasitics/$corner.spef
foreach instance [get_cells u_partition_*] {
  read_spef -path [get_full_name $instance] $partition_dir/parasitics/$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode/embedding_cache.sdc
set_propagated_clock [all_clocks]

# REPORTS
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
report_clock_skew > $report.skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $report.latency.rpt

set summary [open $report.summary w]
puts $summary [format "flat %s %s setup_ps %.1f hold_ps %.1f" $mode $corner [expr {$setup * 1.0}] [expr {$hold * 1.0}]]
close $summary
puts [format "flat %s %s setup_ps %.1f hold_ps %.1f" $mode $corner [expr {$setup * 1.0}] [expr {$hold * 1.0}]]

if {$setup < 0 || $hold < 0} {
  error "flat timing misses in $mode at $corner"
}
