ec-01: first top placement
==========================

The top netlist (18,104 cells of its own, 8,586 flops) was placed with the partition's abstract and
its timing view from the placed partition. The die came out at 449.44 x 213.57 um with a column of
98.39 x 211.41 um, wider than the plan's 87 um because the top has 8,586 flops against the 4,800
estimated. Column utilisation was 54.7% at floorplan and 57.5% after placement.

Setup misses by 59.8 ps (TNS -1,473 ps). The worst paths start at ``u_tag_pipeline.compare_key``
and pass seven buffers, about 250 ps of wire, before the tag compare, then the way select (fanout 47)
and the row multiplexer into ``u_code_dispatch.code_index``::

    u_code_dispatch.code_index[88]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  839.69  899.46  -59.78 (VIOLATED)
    u_code_dispatch.code_index[87]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  839.54  896.91  -57.38 (VIOLATED)

The compare key registers sit far from the compare, because placement pulls them toward their
source in the lookup slice. A first clock tree try gave 704 to 836 ps of insertion against the
600 ps budget and 132 ps of skew, so the tree needs its own structure. The receive buffers of the
pool gather (4,096 flops) were then halved to two entries a partition, since two cover the credit
round trip at one bag every four cycles.
