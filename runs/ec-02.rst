ec-02: compare key copies at the tag compare
============================================

In ec-01 every failing path started at ``u_tag_pipeline.compare_key``. That register also feeds
the sixteen merge entries, the enqueue stage and the merge forward, so placement put it near the
merge unit in the north of the column, about 250 ps of buffered wire away from the tag compare.
The tag compare now reads its own copy of the key (``way_tag``, one 24-bit copy a way), and
``compare_key`` serves the rest. The row select in ``code_dispatch`` follows ``queue_idle`` instead
of ``bypass_open``, which takes the credit counters off the 128-bit select. The two differ only in
cycles that leave ``code_valid`` low, whose row the partitions ignore.

This run also carries the pool gather at two receive entries a partition, which took the netlist
from 8,586 flops to 6,618 (15,232 cells). The partition views were still those of the placed
partition.

The bench passed on the new RTL (every run ``BENCH PASS``, ``rows_per_kcycle 498``,
``hit_latency_cycles 8``), and the equivalence check of the synthesized netlist passed.

=========================  ============  ============
figure                     ec-01         ec-02
=========================  ============  ============
top cells (synthesis)      18,104        15,232
flops                      8,586         6,618
placement WNS              -59.8 ps      +0.8 ps
placement TNS              -1,473 ps     0
column utilisation         54.7% / 57.5% 54.8% / 57.4%
cell area placed           4,947 um2     4,007 um2
=========================  ============  ============

Utilisation is given at floorplan and after placement. The paths that now come closest start at the
tag RAM itself, 56 endpoints within 60 ps (fanout, load in fF, slew, delay and arrival in ps)::

     3    7.54   10.12  239.80  239.80 v u_tag_ram.u_macro/rd_out[80] (fakeram_256x128)
     1    8.45   28.35   25.28  420.51 ^ _19174_/Y (AND2x4_ASAP7_75t_SL)
     1    0.55   11.03   36.79  584.75 ^ rebuffer4938/Y (BUFx2_ASAP7_75t_R)
     1   11.45  126.78   69.16  653.90 ^ _20300_/Y (AO32x1_ASAP7_75t_SL)
     2   16.01   94.05   76.98  730.88 ^ _20301_/Y (AO221x2_ASAP7_75t_SL)
                 33.69    0.52  838.31 ^ u_code_dispatch.code_index[98]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                  0.85   slack (MET)

The way select still drives 256 loads (the dispatch select and the enqueue row) through four
buffers, and the row select spends about 250 ps on two weak AND-OR cells driving long wires. Both
are taken up in ec-03.
