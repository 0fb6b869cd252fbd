# LIBRARIES
set vt_flavours {R L SL}
set macro_masters {fakeram_256x128}
# Setup is repaired at SS and hold at every corner, so the fast corner is loaded beside it.
set timing_corners {SS FF}

# FLOORPLAN
# Utilisation is counted over the column between the partition pairs.
set target_utilisation 0.54
set utilisation_tolerance 0.02
set core_margin 1.08
set macro_halo 1.0
set west_strip 8.0         ;# lookup and pooled-output pins, west of the west pair
set pair_channel 12.0      ;# between the partitions of a pair, at most 12 um
set column_strip 10.0      ;# macro-free strip along each side of the column
set ram_channel 5.0        ;# pin channel in front of each row of RAM pins
set column_band 6.0        ;# south and north edge bands of the column
set placement_blockages 3  ;# one over each pin channel between column RAMs

# GRID
# Offset of the partitions' M7 straps, as pdngen takes it for the partition's grid, that puts a
# VDD and a VSS strap either side of the partition's centre line (see the grid script).
set partition_m7_offset 2.662

# Tier and slot, counted from the west, and orientation of each column RAM. Read data faces the
# middle band. The two west RAMs of the south tier are a mirrored pair on one pin channel.
set macro_plan {
    u_row_ram_0 {south 0 R180}
    u_row_ram_1 {south 1 MX}
    u_row_ram_2 {south 2 MX}
    u_tag_ram   {north 1 R0}
    u_row_ram_3 {north 2 R0}
}

# Pair, side and orientation of each partition; every inner edge abuts the column.
set partition_plan {
    u_partition_0 {north west R0}
    u_partition_1 {south west MX}
    u_partition_2 {north east MY}
    u_partition_3 {south east R180}
}

# PINS
set pin_sides {
    lookup_* west
    pool_*   west
    miss_*   north
    fill_*   north
    *        south
}
set pin_layers {M4 M5 M6 M7}
set west_pin_span 120.0

# ROUTING
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set tap_distance 25
set route_adjustments {M2-M3 0.3 M4-M7 0.2}

# SCAN
# Chain: clock and the block pin that it continues into (none: the chain ends at scan_out).
set scan_chains {
    0 {clk u_partition_0/scan_in[0]}
    1 {clk u_partition_0/scan_in[1]}
    2 {clk u_partition_1/scan_in[0]}
    3 {clk u_partition_1/scan_in[1]}
    4 {clk u_partition_2/scan_in[0]}
    5 {clk u_partition_2/scan_in[1]}
    6 {clk u_partition_3/scan_in[0]}
    7 {clk u_partition_3/scan_in[1]}
    8 {cfg_clk {}}
}
set sync_instances {*u_acknowledge_sync *u_request_sync u_core_reset u_port_reset u_port_core_reset}

# PLACEMENT
set place_density 0.62
set port_buffers 1

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 50
set cts_max_sink_slew 50    ;# at SS, so that the typical corner stays under 60 ps
set partition_h_buffer BUFx12_ASAP7_75t_L
set ram_gate_levels 2    ;# one buffer level above the flops' leaf buffers (see the clock script)
set ram_gate_cell ICGx8DC_ASAP7_75t_R   ;# drives a RAM clock pin in 41 ps at SS, as a BUFx12 leaf its flops
set arm_delay_buffer BUFx4_ASAP7_75t_L
set arm_step 35             ;# delay that one arm buffer adds, ps
# Insertion of the partition's own tree at SS, pin to flop, as the mean that the arms balance to:
# the median late arrival of each partition's flops less its pin's arrival in flat timing of the
# sign-off runs cp-03 and ec-08 (176.1 to 176.6 ps). The earlier figure, 187 ps (max_clock_tree_path
# of the partition's view), put the partitions' flops 26 ps ahead of the column's, and flat skew
# over both levels at 111.9 ps.
set partition_insertion 176
# Lag of the column's flops behind the partitions' after routing, beyond the tree step's estimate.
# ec-08 measured 24 ps. With ec-11's grid, flat timing at SS put the column's median flop at
# 350.9 ps and the partitions' at 383.8 ps, behind one arm buffer of 35.8 ps that the 24 ps had
# called for. Without that buffer the column would sit 2.9 ps later, where the tree step
# estimated 2.0 ps, so the routed lag is now taken as none.
set routed_clock_lag 0
# REPAIR MARGINS
# After the tree and on global routes, setup is repaired to 5 ps. Global-route estimates read
# setup 7.5 to 8 ps worse than the extracted wires on average (release 1.0's route stage,
# runs/hold-1.0.rst), and the ECO stage repairs to 15 ps on the extracted wires (the release 1.1
# goal at SS). With 10 ps here the global-route repair resized 1,911 cells, 1,695 of them up, and
# the extracted worst slack came out at +26.4 ps (ec-18), 11 ps beyond what the ECO stage keeps.
set setup_margin 5
# Hold there is repaired only where it misses. Global-route estimates of hold slack came within
# 3 ps of the extracted wires' at 95% of the endpoints under 20 ps (mean -0.1 ps at the top,
# +0.2 ps at the partition), so no margin is kept ahead of routing: the margin is kept
# once, on the extracted wires of the ECO stage.
set hold_margin 0

# ECO
# Setup at SS and hold at FF are repaired on the extracted routed wires, and the changed cells
# are routed incrementally.
set eco_setup_margin 15
# Hold at FF on the extracted wires, to 8 ps: the goal of 5 ps, plus the 2.05 ps by which sign-off
# read the top's worst hold below the flow (ec-17: +4.05 against +6.1 ps, scan-in pins of the
# pooled output's flops behind their clock gate; flat timing read +3.9 ps on the same endpoint),
# and 1 ps for the spread between layouts.
set eco_hold_margin 8
set register_port_delay_cell BUFx2_ASAP7_75t_R   ;# see flow/embedding_cache/eco.tcl

# FILL
# Each Vt flavour needs its own fillers, in every size.
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# DROP ESTIMATE (flow/scripts/ir_estimate.tcl)
# Watts of each partition copy, from the partition's own sign-off run (cp-03), and of each
# column RAM as the top's sign-off run ec-10 gave it.
set ir_block_power {codebook_partition 0.0731 fakeram_256x128 0.0056}
