ec-04: top clock tree, constraints behind the tree, first routed top
====================================================================

The first tree of ec-01 put the partitions and the RAMs on one tree with the flops and gave 704 to
836 ps of insertion, 132 ps of skew and a 1,280 ps slew on ``clknet_leaf_0_clk``. Two causes came
out of the partition pins. The views written from the placed partition give its ``clk`` pin the
whole unbuffered clock net (1,151.9 fF) and no insertion delay. Read from the routed partition
instead, the pin is 9.6 fF and the view carries the partition's own tree (``max_clock_tree_path``
181 to 224 ps, ``min_clock_tree_path`` 148 to 191 ps at SS, by input slew). This run and the next
use views written that way.

The tree is now built in ``flow/embedding_cache/clock.tcl``:

- The RAM and partition clock pins come off the net, and the tree builder makes the register
  tree of the flops and clock gates alone.
- A trunk of two buffers runs from the ``clk`` pin at the south edge to the die centre, and the
  register tree's root moves to its end.
- From the centre an H reaches the four partition pins: one buffer on each side of the column at
  the centre's height and one in front of each pin.
- Each RAM gets a leaf buffer of its own beside its clock pin, fed from the net above the nearest
  ungated leaf.
- ``cfg_clk`` keeps the small tree that the tree builder gives it (5 buffers, 77 ps).

Insertion from the ``clk`` pin at SS after the tree, with the 5% derates (late / early), the
partition pins counted with the partition's own tree (187 ps late, 153 ps early, the view's
figures at the pins' slew):

=======================  ======  ===============  ===============
sinks                    count   late (ps)        early (ps)
=======================  ======  ===============  ===============
top flops                6,846   360.4 to 384.4   312.8 to 336.0
RAM clock pins           5       383.4 to 395.1   331.5 to 348.4
partition pins + inside  4       367.1 to 368.0   312.4 to 313.1
=======================  ======  ===============  ===============

The latest sink is at 395.1 ps against the 600 ps budget, the late arrivals spread over 34.7 ps,
and the latest late arrival is 82.7 ps after the earliest early one, against 100 ps of skew. The
largest slew at a register clock pin is 37.5 ps at SS.

Behind the tree the constraints failed in two places. The write data bits that no register holds
drive nothing in the netlist, and a delay against a reference pin turned 27 of them
(``cfg_wdata[4]`` to ``[30]``) into unconstrained endpoints, which stops the route stage. They now
get no delay once the tree is built. With ``scan_en`` left free in the flow, its clk-relative delay
reached the SE pins of the ``cfg_clk`` flops under the 909 ps bound between the clocks and missed
by 82.8 ps::

    u_config_port.address[9]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  847.72  930.55  -82.83 (VIOLATED)

``scan_en`` is static in both modes, so in the flow it gets a ``cfg_clk`` delay as well and the
pairs of one clock's delay with the other clock's flops are cut. Sign-off holds it by case
analysis and never reads that part. The flow now also loads the fast corner beside the slow one,
so hold is repaired at FF.

==================  ==============  ==============  ==============  ==============
stage               WNS (ps)        TNS (ps)        hold WNS (ps)   column util.
==================  ==============  ==============  ==============  ==============
placement           -11.4           -33.8           not timed       56.6%
clock tree          +1.1            0               +2.7            57.3%
route               +29.6           0               +2.4            not reported
final, extracted    +40.2           0               -3.6 (FF)       58.0%
==================  ==============  ==============  ==============  ==============

The detailed route ended with no violations and no antenna faults. Global routing left 1,168
gcell edges over the adjusted capacity by 1,709 tracks, all with free tracks, mostly at the mouth
of the west channel where the lookup and pooled-output buses enter the column. Cell area at the
end was 4,308 um2. On the extracted wires hold missed by 3.6 ps at FF on a scan input
(``u_lookup_queue.g_slot[0].row[108]$_DFF_P_/SI``), which ec-05 repairs.

Placement still misses by 11.4 ps at the row select of the high code bits (``code_index[108]``),
for the reason given in ec-03. Not run here: sign-off timing, flat timing with the partition's
netlist, and the typical corner's clock slew.
