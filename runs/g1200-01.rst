g1200-01: revision 3 at 0.833 ns, release 1.4's flow
====================================================

Revision 3's RTL synthesized against the grade's constraints (``clk`` at 833 ps, port budgets
unchanged in ps, partition ports at 40% of the period) and both levels taken through placement
and the clock tree with release 1.4's layout settings: scan flops, clock gates, SS and FF with 5%
OCV and 27 ps of setup uncertainty. The top was built against release 1.3's partition view. Made
before the grade's make rules existed, with make's variables given on its command line
(``BUILD``, ``SYNTH_SDC_*``, ``FLOW_SDC_*``, ``RTL_embedding_cache``), on commit a3f2408 with the
grade's SDC files added.

.. image:: ../doc/images/g1200-01.png

The partition after the tree: bank clock gates (magenta), ``stage_sum`` (yellow) and
``total_lead`` (green) registers of the pooling adders.

Worst endpoints at SS after the tree's repair, by class:

=========================================================  =========  =========  ========
class                                                      level      endpoints  worst
=========================================================  =========  =========  ========
adders, ``total_lead`` and ``head_data`` to ``stage_sum``  partition  31         -54.6 ps
pooled output register to the ``pool_data`` ports          top        63         -41.4 ps
tag RAM read data to ``code_dispatch.code_index``          top        3          -56.1 ps
partition ``scan_out`` to the top's ``scan_out`` ports     top        2          -55.9 ps
``pool_ready`` to the data clock gate's enable             top        1          -20.9 ps
=========================================================  =========  =========  ========

No miss-merge, replay-arbiter, lookup-queue or register-port path failed. Partition TNS
-334.7 ps, top TNS -696.6 ps.

What the paths showed:

- Adders. ``stage_sum[27]`` missed with the launch clock at 295.4 ps and the capture clock at
  205.5 ps (late and early, derates in). The launch flops hang under ``clknet_leaf_0_clk``,
  which also carries eight of the sixteen ``ICGx8DC`` bank gates that the flow hangs two levels
  above the flops: 14 loads, 84 fF and 105 ps of slew, and the buffers below it take 98 ps
  instead of about 40. The logic itself (770 ps at the 1.1 GHz sign-off) was not the cause.
  ``total_lead[3]`` also drove 20 loads from an ``SDFHx1`` (138 ps clock to output), which repair
  could not size up.
- Pooled output. ``pool_data`` sits behind its data clock gate, two buffer levels below it, and
  came 57 ps after the ungated flops (354 against 297 ps). Its wires run about 190 um through the
  west channel to the frozen pins, with three repeaters, against a 410 ps budget.
- Tag RAM. Its gate hung on a leaf net with 22 loads (63 fF, 82 ps of slew) and took 90 ps; the
  RAM's clock came 35 ps after the capture flops, and its read data goes through the tag compare
  and the hit select in the same cycle.
- Scan outputs. The partition's ``scan_out[1]`` arc was 526 ps (its chain ends on a lane-3
  accumulator flop under the slow branch), which left the top 132 ps from the pin to its port.
- ``pool_ready``. The enable reaches the gate 206 ps after the pin, and the gate's clock pin sits
  156 ps before the mean arrival with 55 ps of setup.

Not run: routing, sign-off. Congestion was not judged on placed layouts.
