spares-cp-01: spare groups in the partition
===========================================

The first spare insertion into the partition, at cf547cf with the layout scripts of 0541580
(``make spares-codebook_partition``, eight threads). The start is cp-11, release 1.2's routed
partition, checked against ``flow/spares.sha256``. "Spare cells" gives the plan.

From the plan and the layout log::

   level codebook_partition: 22 groups of 21 spares and 2 tie cells, 2.8577 um2 a group
   spare area 62.87 um2, 1.97% of 3192.42 um2 of standard cells in the start
   keep-out: 16 macros with a 2.0 um halo, 8 placement blockages, the east pin strip
   spares: 22 groups, 506 cells, 44 tie nets
   spares: 0 spare cells shifted by legalisation
   spares: start cells moved 0, resized 0, removed 0
   spares after routing, the flow's extraction: worst setup 34.5 ps, worst hold 6.2 ps

The stage took 3 s. The detailed router started from 104 violations around the new pins and
ended with none after three passes, and the antenna check found none.

Groups by region and master (``make check-spares``, on the final netlist and DEF):

=============== ====== ===== ===== ==== ===== ====== ===== ===== ====== ===== ===== =====
region          groups AOI22 BUFx4 FAx1 INVx1 NAND2  NOR2  OAI22 SDFHx1 TIELO XNOR2 XOR2
=============== ====== ===== ===== ==== ===== ====== ===== ===== ====== ===== ===== =====
bank_arbiter    8      16    16    8    32    24     24    16    16     16    8     8
crossbar_select 1      2     2     1    4     3      3     2     2      2     1     1
spread          13     26    26    13   52    39     39    26    26     26    13    13
=============== ====== ===== ===== ==== ===== ====== ===== ===== ====== ===== ===== =====

Sign-off
--------

``signoff run signoff/codebook_partition_spare.toml -j 8 --record`` (594 s)::

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 44 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS codebook_partition_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

[frozen] gives 506 cells added, 0 removed, 0 resized, 0 moved and 105 nets rerouted: the 44 tie
nets and 61 start nets whose wires the router moved beside the new pins. The 44 changes that
``clock_tree`` excepts are the spare flops' clock pins, which the check counts although they are
tied. An earlier run without ``--record`` passed every other check and failed ``record`` alone,
since the configuration had no row in runs/signoff.csv.

=========================== ============= ================ ================
figure                      cp-11 (1.2)   spares-cp-01     goal
=========================== ============= ================ ================
setup at SS                 +43.9 ps      +43.5 ps         +41.9 ps
hold at FF                  +5.3 ps       +5.3 ps          +5 ps
hold at SS, setup at FF     +18.7, +272.6 +18.7, +272.6 ps
power at TT, workload       28.303 mW     28.304 mW        32 mW
leakage at TT               2.0941 mW     2.0942 mW
cell area                   3,192.4 um2   3,255.3 um2      3,260 um2
placed cells                23,530        24,036
core utilisation            53.57%        53.95%
wire length                 231,414 um    231,798 um
clock insertion, skew       198.3, 42.7   198.4, 42.7 ps
drop                        0.34%         0.34%            2%
start cells moved, resized  (start)       0, 0             0, 0
=========================== ============= ================ ================

The setup goal is release 1.2's figure less 2 ps; hold keeps the release's +5 ps, which is above
release 1.2's less 2 ps. The area goal is release 1.2's plus the planned 62.9 um2, rounded up.

Own checks
----------

``make check-spares`` found every group whole, every input on its tie net, every output open and
no spare on a scan chain, and measured the distances of "Spare cells". The scan shift through
both chains ran on the final netlist with spares (``chain 0: 1471 stages``). The timing views
written from the final database, one session a corner, differ from release 1.2's in the last
digit of some indices and delays; the abstract is the same.

The picture ``doc/images/spares_codebook_partition.png`` shows the spare cells highlighted
(``make spare-pictures``).

Not run
-------

The rule deck ran on sign-off's sample of windows only; no further seed was drawn on this layout.
