# ARGUMENTS
# Level, output folder, SDC and, for the top, the partition's timing view (else a black box), then -- and the sources.
set separator [lsearch -exact $argv --]
lassign [lrange $argv 0 [expr {$separator - 1}]] level out_dir sdc partition_lib
set sources [lrange $argv [expr {$separator + 1}] end]
set root [pwd]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 3}]
set_thread_count $threads

# LIBRARIES
# Slow corner, every Vt. The first file gives the units (ps, fF), so the macros come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set vts [expr {[info exists ::env(SYNTH_VTS)] ? $::env(SYNTH_VTS) : {RVT LVT SLVT}}]
foreach vt $vts {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {$partition_lib ne ""} {
    read_liberty $partition_lib
}

# WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# CELLS
# The platform's own bars, then every flop without a scan twin, so that the flow can swap each
# DFFHQNx* for its SDFHx*. Clock gates are only instantiated, never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_*

# REGISTERS
# Every register of the RTL keeps its name and its polarity, including constant and equal ones,
# because the sign-off RTL check pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
if {$level eq "embedding_cache" && $partition_lib eq ""} {
    read_rtl -blackbox codebook_partition
}
read_rtl -top $level {*}$sources

# CONSTRAINTS
# An SDC may only read below its own folder, so the constraints folder (for the shared
# environment) and the folder of the sign-off port budget procedures are opened to it.
set ::env(DESIGN_HOME) $root/constraints
read_sdc -read_dir /opt/signoff [file normalize $sdc]
# Instantiated clock gates stay, including any that is always enabled.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
# Paths between registers are built for 5% more delay than the SDC's derate, as room for what
# placement loses, for about 1% more cell area.
set_layout_estimate -figures {derate 0.05}
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_check_types > $out_dir/electrical.rpt

# CELL COUNTS AND VT SHARE
# Vt comes from the suffix of the cell name. Macros and the partition carry none, and logic
# cells leave out buffers and ties, as sign-off counts them.
set count [dict create R 0 L 0 SL 0]
set logic 0
set buffers 0
set macros 0
set flops 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr macros
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    dict incr count $vt
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match TIE* $master] || [get_property [get_lib_cells */$master] is_buffer]} {
        incr buffers
    } else {
        incr logic
    }
}
set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
set slvt [expr {100.0 * [dict get $count SL] / max($total, 1)}]
set report [open $out_dir/summary.rpt w]
puts $report "level             $level"
puts $report "cells             $total"
puts $report "logic cells       $logic"
puts $report "buffers and ties  $buffers"
puts $report "macros and blocks $macros"
puts $report "flip-flops        $flops"
puts $report [format "cell area         %.1f um2" $area]
puts $report [format "worst slack       %.1f ps" [worst_slack -max]]
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $report [format "%-17s %d (%.1f%%)" $name [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / max($total, 1)}]]
}
close $report

# SLVT is held to 28% of the cells, the specification's limit.
if {$slvt > 28.0} {
    puts stderr [format "ERROR: SLVT is %.1f%% of the cells, above 28%%" $slvt]
    exit 1
}
