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
# The partition H's two buffer levels are fast BUFx12f: against BUFx12 they take about 7 ps a
# level off the partitions' clock at SS (Liberty, 11.5 to 23 fF), which the 14.4 ps by which the
# partitions' flops came after the column's in flat timing of ec-23 (ec-22 rebuilt) called for.
set partition_h_buffer BUFx12f_ASAP7_75t_L
set ram_gate_levels 2    ;# one buffer level above the flops' leaf buffers (see the clock script)
set ram_gate_cell ICGx8DC_ASAP7_75t_R   ;# drives a RAM clock pin in 41 ps at SS, as a BUFx12 leaf its flops
set arm_delay_buffer BUFx4_ASAP7_75t_L
set arm_step 35             ;# delay that one arm buffer adds, ps
# Insertion of the partition's own tree at SS, pin to flop, as the mean that the arms balance to:
# the mean late arrival of the partitions' flops less their pins' in flat timing of ec-23
# (ec-22 rebuilt) on cp-11 (194.9 ps; release 1.1's partition, whose RAM gates deepened its tree). The
# figure of release 1.0's partition, 176 ps (cp-03 and ec-08), left the partitions' flops 14.4 ps
# after the column's in ec-23, and flat timing's mean arrival 7.6 ps after the top's own, which
# took that much off the inputs' setup in flat timing against the top's sign-off.
set partition_insertion 195
# Lag of the column's flops behind the partition pins after routing, beyond the tree step's
# estimate: in ec-23 the column's mean late arrival came 180.5 ps after the pins' in
# flat timing at SS, where the tree step estimated 176.8 ps.
set routed_clock_lag 4
# REPAIR MARGINS
# After the tree and on global routes, setup is repaired to 5 ps. Global-route estimates read
# setup 7.5 to 8 ps worse than the extracted wires on average (release 1.0's route stage,
# runs/hold-1.0.rst), and the ECO stage repairs to 15 ps on the extracted wires (the release 1.1
# goal at SS). With 10 ps here the global-route repair resized 1,911 cells, 1,695 of them up, and
# the extracted worst slack came out at +26.4 ps (ec-18), 11 ps beyond what the ECO stage keeps.
set setup_margin 5
# On global routes the margin is -15 ps. Over the 102 endpoints under 60 ps, global-route
# estimates read setup 20.3 ps worse than the extracted wires on average (median 20.3, 5% to
# 95%: 35.2 to 4.0 ps worse, one endpoint 17.0 ps better; make timing-correlation on the route
# stage of ec-24). There, repaired to +5 ps, the route stage resized 243 cells (238
# up, 35 um2), and the extracted worst slack came out at +19.0 ps before the ECO stage; in ec-22,
# whose global-route repair was taken back as a loss, the ECO stage reached +15.2 ps from -13.7
# with 26 resized cells. -15 ps there is about +5 ps on the extracted wires.
set route_setup_margin -15
# Hold there is repaired only where it misses. Global-route estimates of hold slack came within
# 3 ps of the extracted wires' at 95% of the endpoints under 20 ps (mean -0.1 ps at the top,
# +0.2 ps at the partition), so no margin is kept ahead of routing: the margin is kept
# once, on the extracted wires of the ECO stage.
set hold_margin 0

# ECO
# Setup at SS and hold at FF are repaired on the extracted routed wires, and the changed cells
# are routed incrementally. Setup to 18 ps: the goal of 15 ps; 1.4 ps by which flat timing read
# the tightest inputs (pool_ready into the pooled output's gate and bag registers) below the
# top's sign-off, its mean clock arrival counting the partitions' flops 4 ps after the column's
# (ec-27); and the repair's stopping short of its margin (0.2 ps in ec-25, RSZ-9933) with 1 ps
# for the spread between layouts.
set eco_setup_margin 18
# Hold at FF on the extracted wires, to 8 ps: the goal of 5 ps, plus the 2.05 ps by which sign-off
# read the top's worst hold below the flow (ec-17: +4.05 against +6.1 ps, scan-in pins of the
# pooled output's flops behind their clock gate; flat timing read +3.9 ps on the same endpoint),
# and 1 ps for the spread between layouts.
set eco_hold_margin 8
set register_port_delay_cell BUFx2_ASAP7_75t_R   ;# see flow/embedding_cache/eco.tcl
# The lookup inputs' hold is repaired to 8 ps more than the stage's margin (the SDC's hold
# allowance, set by flow/embedding_cache/eco.tcl). In ec-23 (ec-22 rebuilt) the stage's extraction
# read hold from lookup_bag into u_lookup_slice.slice_bag 6.7 to 9.0 ps better than sign-off's
# (15 endpoints; sign-off +0.6 ps where the flow read +8.3): the branch of the tree that clocks
# those flops came 4.8 ps later in sign-off's wires, and the input nets 2 ps faster. The other
# 168 input endpoints under 50 ps differed by -0.3 to +3.3 ps, which the margin covers. With the
# tree's rule on every net (ec-28, clock script) the slice_bag inputs still read 4.1 to 6.3 ps
# better in the flow, the others -0.3 to +3.2 ps (one, result_credit[1], 14.9 ps at +33 ps).
set eco_lookup_hold_allowance 8

# FILL
# Each Vt flavour needs its own fillers, in every size.
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# DROP ESTIMATE (flow/scripts/ir_estimate.tcl)
# Watts of each partition copy, from the partition's own sign-off run (cp-03), and of each
# column RAM as the top's sign-off run ec-10 gave it.
set ir_block_power {codebook_partition 0.0731 fakeram_256x128 0.0056}
