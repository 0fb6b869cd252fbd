# LIBRARIES
set vt_flavours {R L SL}
set macro_masters {fakeram7_128x64}
# Setup is repaired at SS and hold at every corner, so the fast corner is loaded beside it.
set timing_corners {SS FF}

# FLOORPLAN
# 52.2%, what release 1.0 reached at its floorplan. Release 1.1's netlist has 2,998 um2 of cells
# with scan, 61 more than 1.0's (the sixteen bank clock gates and synthesis of the new wrappers):
# at 52.0% the core took one more row and the die 17,495 um2, over the outline goal of 17,440
# (cp-09). At 52.2% the core is 168.80 x 99.63 um and the die 17,402 um2.
set target_utilisation 0.522
set utilisation_tolerance 0.02
set core_margin 1.08
set macro_halo 1.0
set bank_channel 5.0       ;# shared pin channel of a mirrored pair
set bank_gap 1.0           ;# between the backs of two pairs
set inner_strip 12.0       ;# macro-free strip along the inner edge for the pins
set placement_blockages 8  ;# one over each pair's pin channel

# Slot along its row, counted from the outer edge, and orientation of each bank. Read data
# (the bottom of the pin side) faces the logic band, and the two banks of a pair face each
# other across their pin channel.
set macro_plan {
    u_bank_0  {north 0 MY}
    u_bank_1  {north 1 R0}
    u_bank_2  {north 2 MY}
    u_bank_3  {north 3 R0}
    u_bank_4  {north 4 MY}
    u_bank_5  {north 5 R0}
    u_bank_6  {north 6 MY}
    u_bank_7  {north 7 R0}
    u_bank_8  {south 0 R180}
    u_bank_9  {south 1 MX}
    u_bank_10 {south 2 R180}
    u_bank_11 {south 3 MX}
    u_bank_12 {south 4 R180}
    u_bank_13 {south 5 MX}
    u_bank_14 {south 6 R180}
    u_bank_15 {south 7 MX}
}

# PINS
set pin_sides {* east}
set pin_layers {M4}

# ROUTING
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6
set tap_distance 25
set route_adjustments {M2-M3 0.3 M4-M6 0.2}

# SCAN
# Chain: clock and the block pin that it continues into (none: the chain ends at scan_out).
set scan_chains {
    0 {clk {}}
    1 {clk {}}
}
set sync_instances {}

# PLACEMENT
set place_density 0.62
set port_buffers 1

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 20
set cts_max_sink_slew 50    ;# at SS, so that the typical corner stays under 60 ps
set ram_gate_levels 2    ;# one buffer level above the flops' leaf buffers (see the clock script)
set ram_gate_cell ICGx8DC_ASAP7_75t_R   ;# drives a RAM clock pin in 41 ps at SS, as a BUFx12 leaf its flops
# REPAIR MARGINS
# After the tree and on global routes, setup is repaired to 10 ps. Global-route estimates read
# setup 7.5 to 8 ps worse than the extracted wires on average (release 1.0's route stage, runs/hold-1.0.rst),
# so this comes out near the ECO stage's 15 ps on the extracted wires (the release 1.1 goal at SS).
set setup_margin 10
# Hold there is repaired only where it misses. Global-route estimates of hold slack came within
# 3 ps of the extracted wires' at 95% of the endpoints under 20 ps (mean -0.1 ps at the top,
# +0.2 ps at the partition), so no margin is kept ahead of routing: the margin is kept
# once, on the extracted wires of the ECO stage.
set hold_margin 0

# ECO
# Setup at SS and hold at FF are repaired on the extracted routed wires, and the changed cells
# are routed incrementally.
set eco_setup_margin 15
# Hold at FF on the extracted wires, to 6 ps: the goal of 5 ps, plus the 0.6 ps by which sign-off
# read the partition's worst hold below the flow (cp-09: +5.58 against +6.2 ps). In flat timing
# of cp-09 with ec-17 the worst hold lay at the top, and no partition endpoint came under it.
set eco_hold_margin 6

# FILL
# Each Vt flavour needs its own fillers, in every size.
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
