# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan_en low. The flow reads this file with SDC_SCAN_EN_FREE=1 instead,
# so that shift paths get hold repair in the same run.
if {!([info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE))} {
    # scan_en is 0 in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] .. environment.sdc]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PARTITION PORTS
# Inputs come from top registers and are registered on entry, and outputs leave from partition
# registers to top registers, so each side of the boundary gets 40% of the period.
set budget [expr {0.4 * 833}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
# The scan outputs drive the top's scan_out ports without a top register, and those ports leave
# 40% of the period to the tester. The partition keeps 40% for itself and gives the top the rest.
set_output_delay {*}$core -max [expr {0.6 * 833}] [get_ports scan_out*]
