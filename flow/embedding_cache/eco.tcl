# PORT BUDGETS ON THE EXTRACTED WIRES
# The port budgets count from the register whose clock arrives nearest the mean (the SDC's
# at_mean_arrival), chosen when the SDC is read. The stage reads it before the extracted wires,
# so in ec-21 the core inputs counted from a register whose clock came 10.2 ps later at FF than
# sign-off's, and lookup_bag[6] missed hold at sign-off by 1.2 ps where the flow read +9.0. Read
# again on the extracted wires, the SDC takes a register within 0.1 ps of FF's mean, as sign-off
# does at FF, and the repair below sees the ports' hold as sign-off will.
# The lookup inputs' hold allowance (settings.tcl) is read by the SDC from ::lookup_hold_allowance.
set ::lookup_hold_allowance $eco_lookup_hold_allowance
read_constraints
set_propagated_clock [all_clocks]
puts "eco: constraints read again on the extracted wires; core ports count from [get_full_name [lindex [at_mean_arrival clk] 3]]"

# REGISTER PORT INPUTS
# Each register-port input reaches its cfg_clk port flop through the input buffer alone, and its
# hold budget is 0 against the flop's clock, so the flow's margin was all its hold slack at the
# fast corner (+2.8 ps on cfg_addr[0] in ec-11). One more buffer at each flop's D pin adds about
# 10 ps there. Setup on these inputs has 2.5 ns of the 5 ns cfg_clk period to spare.
set register_port_delays 0
foreach port [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}] {
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] {
        set buffer_out [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
        foreach flop_pin [get_pins -quiet -of_objects $buffer_out -filter "direction == input"] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $flop_pin]]]
            lassign [$inst getLocation] x y
            set name [regsub -all {[^A-Za-z0-9]} [get_full_name $port] _]
            insert_buffer -buffer_cell $register_port_delay_cell -load_pins $flop_pin \
                -location [list [microns $x] [microns $y]] \
                -buffer_name ${name}_hold_delay -net_name ${name}_hold_delay
            incr register_port_delays
        }
    }
}
puts "eco: $register_port_delays register-port inputs given a hold delay buffer"
if {$register_port_delays == 0} {
    error "no register-port input found a port flop"
}
set eco_changed 1
