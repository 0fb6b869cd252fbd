# CLOCKS
# The tester drives both clocks at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_en is 1 for the whole shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. environment.sdc]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival cfg_clk]
set budget [expr {0.4 * 10000}]

# CLK PORTS
set inputs [get_ports {lookup_valid lookup_table* lookup_row* lookup_bag* lookup_last pool_ready miss_ready fill_valid fill_data* fill_codebook}]
set outputs [get_ports {lookup_ready pool_valid pool_data* pool_bag* pool_beat* miss_valid miss_table* miss_row* fill_ready}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# CFG_CLK PORTS
# Write data bits that no register uses drive nothing in the netlist, and a delay against a
# reference pin would make them unconstrained endpoints behind the tree.
set inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set loaded {}
    foreach port $inputs {
        if {[llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} {
            lappend loaded $port
        }
    }
    set inputs $loaded
}
set outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$port_side -max $budget $inputs
set_input_delay {*}$port_side -min 0 $inputs
set_output_delay {*}$port_side -max $budget $outputs
set_output_delay {*}$port_side -min 0 $outputs

# SCAN
# Chains 0 to 7 shift on clk and chain 8 on cfg_clk.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$port_side -max $budget [get_ports {scan_in[8]}]
set_input_delay {*}$port_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$port_side -max $budget [get_ports {scan_out[8]}]
set_output_delay {*}$port_side -min 0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS RESETS
# An input delay of 0 keeps the synchronizers' first stages from counting as unconstrained
# endpoints. The bound below sets their timing.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$port_side 0 [get_ports cfg_rst_n]
# rst_n and cfg_rst_n only enter reset synchronizers, so they are bounded by one clk period
# with no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n cfg_rst_n}]
# The synchronizers' first stages take the reset at any time.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# REGISTER PORT CROSSINGS
# No chain changes clock, so the functional crossings stay the only paths between the clocks
# and keep their bounds.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge and read data cross back under the same bound.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold check from cfg_clk to clk, because the clocks are unrelated.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold check from clk to cfg_clk, because the clocks are unrelated.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
