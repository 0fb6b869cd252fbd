# ARGUMENTS
# Top, output folder, then the sources.
lassign $argv top out_dir
set sources [lrange $argv 2 end]
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 3}]

# LIBRARIES
# Slow corner, regular Vt, with the ICG that the clock gate wrapper instantiates.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {SIMPLE AO OA INVBUF SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*]
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# REGISTERS
# Every register of the text keeps its flop and its name, so that the check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

file mkdir $out_dir
synthesize -provable -stages $out_dir/stages
write_netlist $out_dir/net.v
