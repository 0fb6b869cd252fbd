g1200-06: the first build by make GRADE=1200
============================================

The grade's make rules (``mk/grade.mk``, commit f789497) on g1200-05's RTL and settings, with two
more changes: the partition's scan outputs budgeted at 60% outside (40% inside), and the spare
groups placed with the logic, ahead of the clock tree, from plans made on each level's placed DEF
(``flow/g1200/spares.tcl``). Both levels ran to GDS.

Spare plans: 23 groups in the partition (65.7 um2, 2.15% of its cells), 26 in the top. Every
control register had a spare flop within 10.7 um in the partition.

This run did not converge, for two reasons that the logs showed at once:

- The outline moved. The partition's floorplan sizes its core from its cell area, and the grade's
  netlist is 52 um2 smaller, so its core came out two rows lower (170.96 x 101.25 um against
  release 1.4's 170.96 x 101.79 um), and the top's die with it (441.45 x 216.81 um against
  217.89 um). The grade now gives the partition's core as 369 rows (``frozen_core_rows``) and the
  top's column as 1,674 sites (``frozen_column_sites``), release 1.1's figures.
- ``pool_ready`` still reached ``bag_read_ptr`` through the increment's carry chain (three OR2
  after its select, -24.2 ps after the tree), and the head releases behind ``load`` (the entry
  flags -10.1 ps, ``result_credit`` -8.9 ps, ``read_ptr``). The bag pointer's increment and the
  releases got arms of their own with ``pool_ready`` as the last select, as ``pool_data`` has.

The scan outputs passed at the top after the tree. No picture was kept: the layout was rebuilt
at once, and g1200-08's picture shows the same floorplan at the right outline.
