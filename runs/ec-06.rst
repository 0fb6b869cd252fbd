ec-06: port buffers at the top, partition arms matched to the column
====================================================================

Sign-off wants a buffer at each port that switches, so the top now places one on every port
(``port_buffers``), as the partition does. The buffers moved the placement, and the tree builder
then came out about 15 ps later at the column's flops than in ec-05, while the partition arms
stayed put. The latest late arrival stood 102.9 ps after the earliest early one, over the 100 ps
of skew across the levels::

    LATENCY flop      n= 6846 late 370.4..393.0 (mean 380.2) early 323.8..344.9
    LATENCY partition n=    4 late 348.6..355.1 (mean 351.6) early 296.0..301.8

The clock script now compares the mean late arrival of the column's flops with that of the
partition pins plus the partition's own tree (187 ps, the view's ``max_clock_tree_path`` at a 20 ps
edge), and while the column is later by more than half a buffer it adds one buffer in front of
each partition pin. Here one round was taken (20.3 ps before, -14.4 ps after, on placement
estimates).

Insertion at SS on the extracted layout:

=======================  ======  ===============  ===============
sinks                    count   late (ps)        early (ps)
=======================  ======  ===============  ===============
top flops                6,846   365.4 to 389.9   320.6 to 345.2
RAM clock pins           5       377.5 to 396.6   332.7 to 350.3
partition pins + inside  4       384.1 to 389.8   327.7 to 332.9
=======================  ======  ===============  ===============

The latest sink is at 396.6 ps, the late arrivals spread over 31.2 ps, and the latest late
arrival is 76.0 ps after the earliest early one. The worst clock slew is 39.9 ps at a flop and
36.9 ps at a clock gate, at SS.

========================  ============  ============
figure                    ec-05         ec-06
========================  ============  ============
placement WNS             -11.4 ps      -48.0 ps
placement TNS             -33.8 ps      -182.6 ps
clock tree WNS            +1.1 ps       +0.7 ps
clock tree hold WNS       +2.7 ps       +2.8 ps
final setup WNS (SS)      +40.2 ps      +39.8 ps
final hold WNS (FF)       +6.8 ps       +7.8 ps
DRC after route           0             0
cell area                 4,393 um2     4,512 um2
column utilisation        58.5%         59.1%
========================  ============  ============

Global routing left 970 gcell edges over the adjusted capacity by 1,336 tracks, all with free
tracks, and the detailed route ended clean with no antenna faults. Placement now misses by 48.0 ps,
just outside the 45 ps of the trial-placement criterion, on the same row select into
``u_code_dispatch.code_index`` as in ec-03, while the clock tree stage and the routed layout meet.
The placement stage still runs without timing weights (ec-03), and that is where the 48 ps come
from. Not run: sign-off timing, flat timing with the partition's netlist, and the typical corner.
The partition's figures come from its view, and the fakeram views are typical only, so all
figures here are estimates.
