ec-27: the tree's non-default rule on every net
===============================================

ec-26 with ``clock_tree_synthesis -apply_ndr full`` (double width and spacing on every net of
the register tree) in place of the root alone, run beside ec-26 in a second work tree. Flow: ECO
setup +16.2 ps, hold +7.8 ps, 4,264 um2 of cells with taps. Sign-off (``--only slack``)::

   figures: period_ns=0.909 setup_slack_ns=0.015975 hold_slack_ns=0.006584

The west channel's scan-in pins left the worst list, whose head is now spread over the column
(+6.6 to +7.0 ps on ordinary scan hops). Flat timing over cp-11, in sign-off's timer as ec-23::

   flat func SS setup_ps 14.6 hold_ps 18.7     (pool_ready into pool_bag[7])
   flat func FF setup_ps 184.6 hold_ps 5.3
   late means: column SDF 351.1 partition SDF 355.1 -> lag -4.0

Flat timing read the tightest inputs 1.4 ps below the top's sign-off, and missed its setup goal
by 0.4 ps. Shift mode in flat timing still failed its clock check, as in ec-23.
