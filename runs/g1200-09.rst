g1200-09: the top with release 1.4's pins
=========================================

g1200-08 with the top's pins taken from release 1.4's DEF (commit db0969e), rebuilt from its
floorplan. Flow at the final stage: setup +8.2 ps at ``miss_ready`` into ``requests_out[4]``,
hold +8.1 ps. The top's run (``signoff run signoff/embedding_cache_1200.toml --record -j 8``,
1,622 s on a shared machine) failed two checks::

   PASS  frozen       4 of 4 items passed, 118 s
   PASS  slack        36 of 36 items passed, 156 s
   FAIL  clocks       15 of 16 items passed, 783 s
           fail port_skew/func/SS/clk: 0.044494 ns (at most 0.04165), u_pool_gather.pool_data[96]$_DFF_P_/CLK at 0.2692, mean 0.3137; 183 of 526 port registers over
   PASS  power        4 of 4 items passed, 1036 s
   PASS  ir           2 of 2 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 1622 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail codebook_partition: build/signoff/codebook_partition_1200/report.json says PASS, but changed since: build/g1200/rtl/top/pool_gather.sv
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL embedding_cache_1200 (not signed off): 28 passed; failed: clocks, levels

Figures: setup +18.6 ps (``pool_ready`` into ``pool_data[196]``), hold +6.5 ps, 150.7 mW, cell
area 4,313.3 um2, 16,587 cells from synthesis. Flat timing of this top with g1200-08's partition:
insertion 288.9 to 381.2 ps and skew 92.3 ps at SS, the earliest sink ``pool_data[96]``; setup
+94.1 ps and hold +14.0 ps at SS, hold +5.1 ps at FF.

The two failures:

- The raised data gate put the pooled output register 44.5 ps before the port registers' mean
  arrival, and sign-off keeps port registers within 5% of the period (41.65 ps). The flow's
  extraction read +50.4 ps at its outputs and +16.2 ps at its inputs from ``pool_ready``, so the
  register can give back time: a ``BUFx2`` in front of the gate (g1200-10) moved it 36 ps later,
  and the flow then read +26.7 ps at the outputs and +34.4 ps at the inputs. The rebuilt layout
  was bit for bit the one that a scratch build of the change gave.
- The partition's run predated the grade's last comment change in ``pool_gather`` (G-13), which
  its bench reads; its run must follow the RTL.
