spares-ec-01: spare groups in the top
=====================================

The first spare insertion into the top, at cf547cf with the layout scripts of 0541580 (``make
spares-embedding_cache``, eight threads). It was not released: spares-ec-02 replaced it after
flat timing missed its goal here. The start is eco-01, release 1.2's routed top, checked
against ``flow/spares.sha256``, and the partition inside is spares-cp-01's, whose abstract equals
release 1.2's. "Spare cells" gives the plan.

From the plan and the layout log::

   level embedding_cache: 28 groups of 21 spares and 2 tie cells, 2.8577 um2 a group
   spare area 80.02 um2, 1.94% of 4134.63 um2 of standard cells in the start
   keep-out: 9 macros with a 2.0 um halo, 6 placement blockages
   spares: 28 groups, 644 cells, 56 tie nets
   spares: 0 spare cells shifted by legalisation
   spares: start cells moved 0, resized 0, removed 0
   spares after routing, the flow's extraction: worst setup 7.2 ps, worst hold 7.9 ps

The stage took 4 s. The detailed router started from 165 violations and ended with none after two
passes; the antenna check found none. The flow's own reading after routing equals eco-01's.

Groups by region and master (``make check-spares``):

============= ====== ===== ===== ==== ===== ====== ===== ===== ====== ===== ===== =====
region        groups AOI22 BUFx4 FAx1 INVx1 NAND2  NOR2  OAI22 SDFHx1 TIELO XNOR2 XOR2
============= ====== ===== ===== ==== ===== ====== ===== ===== ====== ===== ===== =====
miss_merge    6      12    12    6    24    18     18    12    12     12    6     6
tag_compare   9      18    18    9    36    27     27    18    18     18    9     9
lookup_queue  3      6     6     3    12    9      9     6     6      6     3     3
register_port 5      10    10    5    20    15     15    10    10     10    5     5
spread        5      10    10    5    20    15     15    10    10     10    5     5
============= ====== ===== ===== ==== ===== ====== ===== ===== ====== ===== ===== =====

Sign-off
--------

``signoff run signoff/embedding_cache_spare.toml -j 12 --record`` (955 s), after spares-cp-01's
own run::

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 56 changes
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS embedding_cache_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

[frozen] gives 644 cells added, 0 removed, 0 resized, 0 moved and 155 nets rerouted: the 56 tie
nets and 99 start nets whose wires the router moved beside the new pins.

============================ ============== ============== ==============
figure                       eco-01 (1.2)   spares-ec-01   goal
============================ ============== ============== ==============
setup at SS                  +21.0 ps       +21.0 ps       +19.0 ps
hold at FF                   +6.5 ps        +6.5 ps        +5 ps
hold at SS, setup at FF      +20.2, +188.0  +20.2, +188.0
power at TT, workload        138.476 mW     138.481 mW     160 mW
leakage at TT                0.68099 mW     0.68107 mW
cell area                    4,134.6 um2    4,214.6 um2    4,220 um2
placed cells                 21,918         22,562
wire length                  477,965 um     478,460 um
clock insertion, skew        327.2, 35.5    327.2, 35.5 ps
drop                         0.68%          0.68%          2%
start cells moved, resized   0, 0 (of 1.1)  0, 0           0, 0
============================ ============== ============== ==============

The setup goal is release 1.2's +21.0 ps less 2 ps; hold keeps +5 ps, above release 1.2's less
2 ps. The area goal is release 1.2's plus the planned 80.0 um2, rounded up.

Flat timing
-----------

Flat timing over both levels with spares (``make flat-timing`` on spares-cp-01's and this run's
sign-off outputs) kept insertion at 319.4 to 380.9 ps and skew at 61.5 ps, as in release 1.2,
and hold at +5.3 ps at FF, but read setup at SS at +14.1 ps, against +16.2 ps in release 1.2 and
the goal of +15 ps. The worst path is the same top path, ``pool_ready`` into
``u_pool_gather.pool_bag[7]``, with the same data delays. The input budget's reference pin moved:
the SDC puts the budget at the clock pin nearest the mean arrival, which was
``u_partition_2/u_lane_1.head_data[2]`` at 353.6 ps in release 1.2 and is
``u_partition_2/u_bank_3.u_macro/clk`` at 355.7 ps now, so the budget starts 2.1 ps later.
143 flat endpoints are below +15 ps.

The reference moved because the clock tree's wires did. Of the 99 start nets that the router
rerouted, three are clock nets of gated branches (``clknet_0__08617_``, ``clknet_leaf_0__08616_``
and ``clknet_leaf_3__08632_``), and the tree's arrivals shifted enough to change which sink lies
nearest the mean. With release 1.2's partition and this top, flat setup read +14.1 ps again, so
the cause lies in the top; the partition's insertion moved no clock net. spares-ec-02 keeps every
spare 0.1 um clear of the clock nets' M1 and M2 wires.

The picture ``doc/images/spares_embedding_cache.png`` shows the spare cells highlighted.

Not run
-------

The rule deck ran on sign-off's sample of windows only; no further seed was drawn on this layout.
