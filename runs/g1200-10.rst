g1200-10: the grade's sign-off layout
=====================================

g1200-09 with a ``BUFx2`` in front of the raised data gate of the pooled output register
(commit cba6b09), the top rebuilt from its clock tree; the partition is g1200-08's. These are the
layouts that the release run rebuilt from a clean checkout (runs/release-1.5.rst).

.. image:: ../doc/images/g1200_embedding_cache.png

The top after routing (``make GRADE=1200 picture-embedding_cache``), at release 1.4's outline and
pins: the west pair with the lookup and pooled-output buses in their channel, the column of row
and tag RAMs, and the east pair.

Both levels were signed off side by side, the partition (``signoff run
signoff/codebook_partition_1200.toml -j 5``, SIGNOFF PASS, 29 passed, its figures within 2% of
g1200-08's record) and the top (``--record -j 7``). The top passed every check but ``levels``::

   PASS  frozen       4 of 4 items passed, 108 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  clocks       16 of 16 items passed, 482 s
   PASS  drc          3 of 3 items passed, 1643 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail codebook_partition: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL embedding_cache_1200 (not signed off): 29 passed; failed: levels

The partition's run was still under way, so the top found no finished run beside it, and its
power (27.6 mW) left out the four partitions. That figure was not kept: the release run signs the
levels off one after the other and records the top's figures there. The top's own figures:

==================================  ==================  =====================================
figure                              grade goal          top
==================================  ==================  =====================================
setup at SS                         at least +5 ps      +19.1 ps (``miss_ready`` into ``requests_out[4]``)
hold at FF                          at least +5 ps      +6.3 ps (``fill_word[125]`` into a row RAM)
port registers' clock               within 41.65 ps     14.5 ps from the mean (313.7 ps)
``pool_ready`` into ``pool_data``   (none)              +34 ps in the flow's extraction
static drop                         2%                  0.54% (3.8 mV)
cell area, placed cells             (none)              4,300.2 um2, 23,120 cells
router violations, judged markers   0                   0 and 0
==================================  ==================  =====================================

Flat timing of both levels (``make GRADE=1200 flat-timing``): at SS every one of the 18,703
flop and macro clock pins is reached in 288.0 to 379.3 ps, skew 91.3 ps, the earliest the tag
RAM (early on purpose) and the latest a partition bank; hold +14.0 ps at SS and +5.1 ps at FF;
shift mode setup +5.3 ns, hold as in func. The setup figure that this run gave in func mode came
from the 1.1 GHz part's constraints (0.909 ns); at 0.833 ns it is in flat-1200.

The own checks on this layout and g1200-09's: scan shift (SCAN PASS at both levels), the X check
with ``ID`` 0x454D4303 (XCHECK PASS), the crossing glitch check (GLITCH PASS at both levels), the
SLVT share (13.0% and 11.3% on g1200-09's netlists), the spare count and reach (23 and 31
groups, none in use, every group whole), the pair proof and paired simulation
(``check-grade-pair``), and the constraints fault checks of the flow and the read-back
(``check-unclocked-fault``, after the fault copy was allowed to edit the grade's kept spares).
