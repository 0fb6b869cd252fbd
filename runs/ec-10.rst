ec-10: the top with its channels kept free, a new clock balance and M7 under the grid's stacks
==========================================================================================

Three changes over ec-08, each from one of its misses:

* Floorplan: soft blockages over the west and east channels and the west pin strip, so that
  global placement leaves them to routing and to the buffers that repair places later. In ec-08
  all 256 pooled-output registers sat in the west channel (x from 101 to 160 um), drawn toward the
  west pins, and their beat select drove routed nets of 55 fF there. Now they stand at the
  column's west edge (x from 178.8 to 197.7 um), and the long wires are their outputs to the pins,
  which placement repair buffers.
* Clock tree: the partition's insertion is taken as the median of its own tree in flat timing
  (176 ps, not the view's 187 ps maximum), and the arm rule adds the 24 ps by which routing
  delays the column's flops against the tree step's estimate. One arm buffer went in front of
  each partition pin (tree step: 26.0 ps of lag before, -6.6 ps after). Each column RAM's leaf
  buffer hangs from the leaf net whose driver is nearest the RAM.
* Grid: M7 straps of 0.544 um under the M9 straps, with V6 cuts at a 78 nm pitch, in place of
  the stacks from M9 straight down to M6.

A first try held the pool gather in the column with an inclusive region instead of the
blockages. Global placement took the region's area out of the free area of all other cells
(available area 4,557 um2, target density raised to 0.77) and placed setup at -569.7 ps; it was
stopped after placement and is not in the flow.

Flow figures (tree step, routing, final): setup -21.8, +18.8 and +18.7 ps, hold +3.0 ps, no
router violation and no antenna fault, column utilisation 58.5% at the end.

Whole sign-off run (ec-10)
--------------------------

25 of 30 checks passed. Setup, slew and both DRC rules of ec-08 were met; their pending rows had
become stale and failed as such. The run failed on the drop::

   FAIL  ir           drop/VDD: 2.6937 % (at most 2), 18.9 mV at u_partition_1 (93.528, 51.084)
                      drop/VSS: 2.0537 % (at most 2), 14.4 mV at u_partition_3 (355.158, 51.468)

   setup_slack_func_SS_ns 0.032231, hold_slack_func_FF_ns 0.002809, power_mw 328.86

The current file shows the cause: sign-off draws each partition's current into each of its M6
supply pins at the partition's centre line (x = 93.528 um in the west pair, 355.158 in the east
pair), and from there it runs along the M6 pin to the nearest M7 strap of its net, up to 7.3 um
away with M7 straps every 10 um (3.4 mA a pin over 2.7 um of 0.288 um M6 on the worst side). In
ec-08 the M9 stacks stood on the pins directly. This run was also fed over every M9 strap, not at
the bumps that the plan names. Both are mended in ec-11.

Flat timing (make flat-timing on the sign-off outputs of cp-03 and ec-10): setup +8.9 ps at SS,
hold +2.8 ps at FF, insertion 287.4 to 398.3 ps at SS. The window from the earliest early arrival
to the latest late one was 110.9 ps.
