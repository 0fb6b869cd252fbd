# Flat timing of the top with every partition copy read from its own signed-off netlist and parasitics.
# Inputs come from the environment: FLAT_TOP and FLAT_PARTITION (sign-off output folders),
# FLAT_MODE (func or shift), FLAT_CORNER (SS or FF), FLAT_SDC (the top's constraints for the mode
# and part) and FLAT_REPORT.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set partition_dir $::env(FLAT_PARTITION)
set report $::env(FLAT_REPORT)
set sdc $::env(FLAT_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach path [list $sdc $top_dir/layout/final.v $partition_dir/layout/final.v \
                  $top_dir/parasitics/$corner.spef $partition_dir/parasitics/$corner.spef] {
  if {![file exists $path]} {
    error "flat timing cannot run: $path is missing"
  }
}

# LIBRARIES
# The groups that sign-off reads, each in its first release: FF has a second SIMPLE release.
foreach vt {R L SL} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]] 0]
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
read_sdc $sdc
set clk_period [get_property [get_clocks clk] period]
if {![string is double -strict $clk_period] || $clk_period <= 0} {
  error "flat timing: no period for clk in $sdc"
}
set period_line [format "flat %s %s clk period_ps %.1f from %s" $mode $corner $clk_period $sdc]
puts $period_line
# In shift mode the SDC holds scan_en at 1, and OpenSTA then passes no rising edge through an
# integrated clock gate whose SE pin is held at 1: 10,588 of the 18,687 clk registers had no clock
# arrival in ec-28, and none of their paths was timed. Here scan_en is held at 1 on the scan
# flops' SE pins instead, where it selects the shift path; the gates' SE pins are left free, and
# a free enable passes the clock. Paths through other logic that scan_en reaches are then timed
# for both of its values, which is pessimistic.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend scan_enables [get_pins [get_full_name $cell]/SE]
  }
  if {![llength $scan_enables]} {
    error "flat timing: no scan flop found for shift mode"
  }
  set_case_analysis 1 $scan_enables
  puts "flat $mode $corner: scan_en held at 1 on [llength $scan_enables] scan flops' SE pins"
}
set_propagated_clock [all_clocks]

# REPORTS
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
report_clock_skew > $report.skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $report.latency.rpt

# CLOCK INSERTION AND SKEW
# Over every flop and macro clock pin of clk in both levels (clock gates are not sinks), rise
# edges. Insertion is the latest late arrival. Skew is the spread of the sinks' late arrivals at
# the corner: every sink's arrival then carries the same 5% late derate. The window from the
# earliest early arrival to the latest late one, as report_clock_latency gives it, also counts
# the derate of the shared trunk both ways without pessimism removal (about 10% of the insertion,
# 30 to 40 ps at SS); it is reported as a figure, not held to the skew limit. Limits: 600 ps of
# insertion and 100 ps of skew.
set insertion_limit [expr {[info exists ::env(FLAT_INSERTION_LIMIT)] ? $::env(FLAT_INSERTION_LIMIT) : 600.0}]
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 100.0}]
# Release 1.1 goals: setup at SS at least 15 ps, hold at FF at least 5 ps, in flat timing as at
# each level; slack at the other corner only has to be positive.
set setup_goal [expr {[info exists ::env(FLAT_SETUP_GOAL)] ? $::env(FLAT_SETUP_GOAL) : 15.0}]
set hold_goal [expr {[info exists ::env(FLAT_HOLD_GOAL)] ? $::env(FLAT_HOLD_GOAL) : 5.0}]
set sinks 0
set earliest_early 1e9
set earliest_late 1e9
set latest -1e9
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    error "flat timing: no clock arrival at [get_full_name $pin] ($early, $late)"
  }
  incr sinks
  if {$early < $earliest_early} {
    set earliest_early $early
  }
  if {$late < $earliest_late} {
    set earliest_late $late
    set earliest_pin [get_full_name $pin]
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
}
if {$sinks == 0} {
  error "flat timing: no clk sinks found"
}
set skew [expr {$latest - $earliest_late}]
set window [expr {$latest - $earliest_early}]
set clock_line [format "flat %s %s clk sinks %d insertion_ps %.1f to %.1f skew_ps %.1f early_late_window_ps %.1f (earliest %s, latest %s)" \
  $mode $corner $sinks $earliest_late $latest $skew $window $earliest_pin $latest_pin]
puts $clock_line

set summary [open $report.summary w]
puts $summary $period_line
puts $summary $clock_line
puts $summary [format "flat %s %s setup_ps %.1f hold_ps %.1f" $mode $corner [expr {$setup * 1.0}] [expr {$hold * 1.0}]]
close $summary
puts [format "flat %s %s setup_ps %.1f hold_ps %.1f" $mode $corner [expr {$setup * 1.0}] [expr {$hold * 1.0}]]

set misses {}
if {$setup < 0 || $hold < 0} {
  lappend misses [format "slack (setup %.1f ps, hold %.1f ps)" [expr {$setup * 1.0}] [expr {$hold * 1.0}]]
}
if {$corner eq "SS" && $setup < $setup_goal} {
  lappend misses [format "setup %.1f ps at SS (goal %.1f)" [expr {$setup * 1.0}] $setup_goal]
}
if {$corner eq "FF" && $hold < $hold_goal} {
  lappend misses [format "hold %.1f ps at FF (goal %.1f)" [expr {$hold * 1.0}] $hold_goal]
}
if {$latest > $insertion_limit} {
  lappend misses [format "insertion up to %.1f ps (limit %.1f)" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps (limit %.1f)" $skew $skew_limit]
}
if {[llength $misses]} {
  error "flat timing misses in $mode at $corner: [join $misses {; }]"
}
