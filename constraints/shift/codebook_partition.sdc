# CLOCKS
# The tester drives clk at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en is 1 for the whole shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PARTITION PORTS
set budget [expr {0.4 * 10000}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
