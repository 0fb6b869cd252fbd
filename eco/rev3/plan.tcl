# SPARE CELLS AND PINS
# Each row is an instance, a pin and the net that the pin joins. Nets named rev3_* are new;
# every other net is already in release 1.3's top. The reasoning is in the spare cells note,
# section Revision 3.

# Stall flag, beside the lookup slice's ready register (group 26)
set meco_flop spare_26_flop0
set meco_clock_net clknet_leaf_39_clk
set meco_clock_driver clkbuf_leaf_39_clk
set meco_pins {
    {spare_26_flop0 CLK clknet_leaf_39_clk}
    {spare_26_flop0 D   rev3_stall_next}
    {spare_26_flop0 SE  net4030}
    {spare_26_flop0 SI  _06876_}
    {spare_26_flop0 QN  rev3_stall_n}
    {u_pool_gather.g_partition[1].g_entry[0].data[134]$_DFF_P_ SI rev3_stall_n}
    {spare_26_inv0  A   rev3_stall_n}
    {spare_26_inv0  Y   rev3_stall}
    {spare_26_aoi0  A1  rev3_stall}
    {spare_26_aoi0  A2  rev3_keep_far}
    {spare_26_aoi0  B1  net1402}
    {spare_26_aoi0  B2  _06735_}
    {spare_26_aoi0  Y   rev3_stall_hold_n}
    {spare_26_nor0  A   rev3_stall_hold_n}
    {spare_26_nor0  B   net2668}
    {spare_26_nor0  Y   rev3_stall_next}
    {spare_26_buf0  A   rev3_stall_n}
    {spare_26_buf0  Y   rev3_stall_n_far}
    {spare_18_nor0  A   _13340_}
    {spare_18_nor0  B   _06814_}
    {spare_18_nor0  Y   rev3_clear_write}
    {spare_18_nor1  A   _13335_}
    {spare_18_nor1  B   _03552_}
    {spare_18_nor1  Y   rev3_clear_bit}
    {spare_18_nand0 A   rev3_clear_write}
    {spare_18_nand0 B   rev3_clear_bit}
    {spare_18_nand0 Y   rev3_keep}
    {spare_18_buf0  A   rev3_keep}
    {spare_18_buf0  Y   rev3_keep_far}
    {spare_20_oai0  A1  eco__13200_}
    {spare_20_oai0  A2  rev3_stall_n_far}
    {spare_20_oai0  B1  eco__13234_}
    {spare_20_oai0  B2  eco__13234_}
    {spare_20_oai0  Y   rev3_status2_n}
    {spare_20_inv0  A   rev3_status2_n}
    {spare_20_inv0  Y   rev3_status2}
    {eco__21931_    A2  rev3_status2}
    {spare_6_inv0   A   eco__13215_}
    {spare_6_inv0   Y   rev3_id0_n}
    {spare_6_nand0  A   rev3_id0_n}
    {spare_6_nand0  B   net15370}
    {spare_6_nand0  Y   rev3_id0}
    {eco__21915_    A   rev3_id0}
}
