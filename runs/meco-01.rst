meco-01: revision 3 in metal on release 1.3's top
=================================================

The first metal-only ECO, and release 1.4's top. The start is spares-ec-02, checked against
``eco/rev3/start.sha256`` (DEF, netlist and chain report of both levels of release 1.3), and the
partition is spares-cp-01's. The plan is ``eco/rev3/plan.tcl``, and "Spare cells", Revision 3,
gives its logic. The stage (``make meco``) moves 43 pins in the start's database, routes the 33
nets whose pins changed in a scratch session read from the DEF with every other wire held as
fixed special shapes, splices their wiring into the patched DEF, and reads the final database
from that DEF. It took 14 s at eight threads.

From the stage's logs::

   meco: 43 pins moved, 13 new nets, 33 nets touched
   meco route: 23929 nets held, 33 to route
   splice: 33 nets taken from build/meco/embedding_cache/meco_route.def
   meco after routing, the flow's extraction: worst setup 7.1 ps, worst hold 7.7 ps

Used spares
-----------

======== ===================== =========================================================
group    region                cells
======== ===================== =========================================================
6        tag_compare           ``spare_6_inv0``, ``spare_6_nand0``
18       register_port         ``spare_18_nor0``, ``spare_18_nor1``, ``spare_18_nand0``, ``spare_18_buf0``
20       register_port         ``spare_20_oai0``, ``spare_20_inv0``
26       spread                ``spare_26_flop0``, ``spare_26_inv0``, ``spare_26_aoi0``, ``spare_26_nor0``,
                               ``spare_26_buf0``
======== ===================== =========================================================

Nets
----

New (13): ``rev3_stall``, ``rev3_stall_n``, ``rev3_stall_n_far``, ``rev3_stall_next``,
``rev3_stall_hold_n``, ``rev3_clear_write``, ``rev3_clear_bit``, ``rev3_keep``,
``rev3_keep_far``, ``rev3_status2``, ``rev3_status2_n``, ``rev3_id0``, ``rev3_id0_n``.

Start nets whose pins changed (20): the lookup port and reset taps ``net1402``, ``_06735_`` and
``net2668``; the clear's inputs ``_13340_``, ``_06814_``, ``_13335_`` and ``_03552_``; the read
paths' ``eco__13200_``, ``eco__13234_``, ``eco__13215_`` and ``net15370``; the clock leaf
``clknet_leaf_39_clk``; scan ``net4030`` and ``_06876_``; and the tie nets ``spare_6_low1``,
``spare_18_low0``, ``spare_18_low1``, ``spare_20_low1``, ``spare_26_low0`` and ``spare_26_low1``.
A comparison of the start's and the final DEF's net sections finds exactly these 20 start nets
with other wiring, and no other.

Two trials came first. An incremental route in the start's database (as the spare note's rules
then said) rerouted two neighbours, ``net2328`` and ``net3777``, against the rule that only
changed nets are routed. The first held-wire route then routed the whole clock leaf again, and a
sink's wire delay grew from 3.2 to 9.2 ps, taking hold at ``u_pool_gather.entry_full[0][0]/SI``
from +9.0 to +3.7 ps in the flow's extraction. The leaf now keeps its wire, and a branch of its
own runs from ``clkbuf_leaf_39_clk`` to the flag's clock pin. The scratch route's last check
reports two markers where that branch meets the held leaf on the driver's pin (a short between
the two halves of the one net, and a minimum area on their overlap), which the splice joins into
one net. Sign-off's routing check of the final layout passes.

Masks
-----

``make meco-masks`` compares the top cell of release 1.3's and release 1.4's GDS (shapes of the
top cell, and cell instances with their contents)::

   masks: 13 layers differ: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   masks: 990 cell instances differ in the top cell

M8, M9, V7 to V9 and every layer below M1 are the same. The 990 instances are via cells, 453 in
release 1.3's top alone and 537 in release 1.4's alone, and no standard cell, macro or partition
instance differs (490,489 instances in the top cell before, 490,573 after). Besides the vias, only
wire shapes of M2 to M7 differ, so M1 and V1 change only in the VIA12 cells where the wires reach
the pins.

================ ============== ================== ==================
via cell         layers drawn   release 1.3 only   release 1.4 only
================ ============== ================== ==================
``VIA_VIA12``    M1, V1, M2     56                 72
``VIA_VIA23``    M2, V2, M3     168                167
``VIA_VIA34``    M3, V3, M4     96                 128
``VIA_VIA45``    M4, V4, M5     65                 86
``VIA_VIA56``    M5, V5, M6     37                 50
``VIA_VIA67``    M6, V6, M7     31                 34
all                             453                537
================ ============== ================== ==================

They are vias of the 33 routed nets. The DEF's routing has other vias on exactly these nets, and
each differing instance is one of them at its place. The 13 new nets bring 140 vias, and the 20
start nets lose 473 and gain 417. The clock leaf only gains the 6 vias of its new branch. Twenty
of the vias lie at the same place on another net, mostly where a spare's input that was tied low
now takes another signal, so the two GDS files hold the same via cell there. No other net's vias
changed. These figures come from meco-01's layout as rebuilt by the clean-checkout run of release
1.4 at 4401900 (build kept in ``/var/cache/rel14-build``), with::

   $PYTHON_EXE flow/scripts/instance_diff.py --top embedding_cache \
       --technology $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt \
       --before-gds build/spare/embedding_cache/6_final.gds --after-gds build/meco/embedding_cache/6_final.gds \
       --before-def build/spare/embedding_cache/6_final.def --after-def build/meco/embedding_cache/6_final.def

   instances: 453 only before, 537 only after, 990 in all
   nets: 33 with other routed vias
   nets: 20 vias stay in place on another net
   instances: every differing instance is a via that a net's routing removed or added

The script stops with ``INSTANCES FAIL`` when an instance is not matched, as it did on the fault
layout of ``make check-meco-fault`` with one decap cell moved by a placement site
(``build/meco/fault/moved.gds`` against the final GDS, 2 instances unmatched).

Sign-off
--------

``signoff run signoff/embedding_cache_meco.toml`` on this layout (1,202 s at eight threads) passed
every check but ``levels``, whose partition run in the same build folder had judged an earlier
stream of the same partition. Without that run the power check left the partitions out (25.3 mW);
a run with the partition's own run beside it (``--only power,levels --record``) read 138.48 mW.
From its report::

   frozen      ports, placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes
               listed: 0 frozen.except names that match no change
   equiv       6927 of 6927 registers' next states proved equal to the synthesised netlist
   rtl         7285 of 7287 registers' next states proved equal to the RTL
               0 differences from the RTL in 64 random runs of 20000 cycles
   clocks      port_skew/func/SS/clk: 0.020889 ns (at most 0.04545), 0 of 524 port registers over
   routing     0 of 24000 signal nets open, 0 violations, 0 shorts
   lvs         0 shorts, 0 of 24002 nets open
   goals       setup_slack_ns 0.019228 (at least 0.019), hold_slack_ns 0.006255 (at least 0.005)
               cell_area_um2 4211.8 (at most 4212), cells_added, cells_removed, cells_moved,
               cells_resized 0 (at most 0)

Against spares-ec-02 (release 1.3's clean-checkout run):

================================ =================== ===================
figure                           spares-ec-02        meco-01
================================ =================== ===================
setup at SS                      +21.0 ps            +19.2 ps
hold at FF                       +6.5 ps             +6.3 ps
power at TT                      138.48 mW           138.48 mW
cell area                        4,211.8 um2         4,211.8 um2
wire length                      478,613 um          478,925 um
nets rerouted ([frozen])         150                 33
clock insertion (mean), skew     327.2 ps, 35.5 ps   327.3 ps, 35.4 ps
port-register window, clk, SS    20.9 ps             20.9 ps (of 45.5)
================================ =================== ===================

The worst setup path is now ``pool_ready`` to ``u_pool_gather.u_data_gate.u_icg/ENA`` (+19.2 ps;
release 1.3's worst, ``pool_ready`` to ``pool_bag[7]``, read +21.0 ps). The loss is the budgets'
reference, not a wire. The flag is a new register on a port path (524 against 523), and sign-off
re-chose the register nearest the mean clock arrival: ``u_lookup_slice.slice_bag[4]`` with its clock
at 348.9 ps in release 1.3, ``u_pool_gather.g_partition[3].g_entry[0].data[254]`` at 350.6 ps now, so
every input's external delay starts 1.7 ps later (0.7589 against 0.7606 ns in the two setup
reports at SS). The nets of that path and its capture leaf ``clknet_leaf_0_clk`` have the same total
capacitance in both extractions to 0.01 fF and no coupling to the rerouted nets, as the review of
revision 3 found (R3-3). The goal of +19.0 ps holds with 0.2 ps to spare. The new paths have room: ``lookup_valid`` to the
flag +95.4 ps at SS, the clear from the register port +264.4 ps, ``read_data[0]`` +109.8 ps and
``read_data[2]`` +117.2 ps, and hold at the flag +62.3 ps at FF (flow's extraction).

.. image:: ../doc/images/meco.png
   :width: 360

The used spares (red) and the changed nets (yellow) in the central column, x 150 to 240 um and
y 0 to 160 um (``make meco-picture``): group 26 by the lookup slice at the top, groups 6, 20 and
18 by the register port below, the long clear and read lines between them, and ``lookup_valid``
and the scan enable reaching in from the west channel.

Own checks on this layout: ``make check-spares`` (13 cells in use, every idle spare still tied),
``make check-meco`` (the except list names exactly the one clocked spare flop; 13 masks),
``make check-meco-fault`` (both seen to fail), scan shift with chain 5 at 856 flops, the X check
with ``ID`` 0x454D4303 and the crossing glitch check (99 of 99 endpoints, one more than release
1.3) all pass.
