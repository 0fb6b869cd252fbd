cp-11: the partition of release 1.1
===================================

The partition at commit 6551e6e: every bank clocked through its own gate (ICGx8DC, one buffer
level above the flops' leaf buffers, beside the bank), the core at 52.2% (168.80 x 99.63 um), setup
repaired to 10 ps before routing and to 15 ps in the ECO stage, hold repaired before routing only
where it misses and to 6 ps in the ECO stage, the tool's repairs kept to their margins and to
failing paths (tools/). The layout is that of trial 9, rebuilt unchanged with trial 10's top
(the DEF of a clean clone of 6551e6e is byte for byte the same). The top built on it is ec-21.

Flow: setup +34.9 ps, hold +6.2 ps in the flow's final timing; hold buffers 425 at the tree
(29 and 396), 11 on global routes, 33 in the ECO stage. The setup repairs on global routes and in
the ECO stage were left out, their margins met (27.8 and 35.1 ps).

Whole sign-off run (``signoff run signoff/codebook_partition.toml --record -j 6``, 22 minutes
beside the top's layout and sign-off)::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=21740 die_area_um2=17402 core_area_um2=16818 cell_area_um2=3192.4
            power_mw=28.303 setup_slack_ns=0.043858 hold_slack_ns=0.005318
   SIGNOFF PASS codebook_partition: 28 passed

The mutation check lists the survivors 12 and 96 of release 1.0 (pooling_lane, proved equivalent
at the ports in runs/verification-m3.rst) and set aside 108 by its rule on a RAM's idle pins.

Power by part (``signoff/scripts/power_parts.py``, TT, the locked workload)::

   Release 1.0 (cp-04, rebuilt; sign-off's power check alone):

   ============================================  ========  =========  =======  =====
   part                                          internal  switching  leakage  total
   ============================================  ========  =========  =======  =====
   clock                                         0.54      0.99       0.00     1.54 
   sequential                                    2.66      0.29       0.00     2.95 
   combinational                                 1.24      1.83       0.02     3.09 
   macro                                         47.37     0.08       2.06     49.51
   all instances                                 51.82     3.19       2.09     57.09
   beyond the instances (allowance, partitions)                                16.00
   power_mw                                                                    73.09
   ============================================  ========  =========  =======  =====

   cp-11:

   ============================================  ========  =========  =======  =====
   part                                          internal  switching  leakage  total
   ============================================  ========  =========  =======  =====
   clock                                         0.43      0.80       0.00     1.23 
   sequential                                    2.66      0.29       0.00     2.95 
   combinational                                 1.25      1.80       0.03     3.08 
   macro                                         2.87      0.10       2.06     5.03 
   all instances                                 7.21      3.00       2.09     12.30
   beyond the instances (allowance, partitions)                                16.00
   power_mw                                                                    28.30
   ============================================  ========  =========  =======  =====

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (cp-04)
     - cp-11
     - release 1.1 goal
   * - power (mW, TT, workload)
     - 73.1
     - 28.3
     - 32 or less
   * - of it, the banks' internal (clock) power
     - 47.4
     - 2.9
     -
   * - cell area (um2)
     - 3,156.3
     - 3,192.4
     - 3,220 or less
   * - setup WNS at SS (ps)
     - +24.5
     - +43.9
     - +15 or more
   * - hold WNS at FF (ps)
     - +11.5
     - +5.3
     - +5 or more
   * - die (um2)
     - 17,356
     - 17,402
     - 17,440 or less (locked)
   * - synthesis cells
     - 21,227
     - 21,740
     -
   * - static IR drop
     - 0.46%
     - 0.34%
     - 1%
   * - clock skew, insertion (sign-off)
     -
     - 42.7 ps, 198.3 ps
     -

Hold at FF keeps 0.3 ps over the goal: sign-off read it 0.9 ps below the flow (+5.3 against
+6.2 ps), where cp-09 gave 0.6 ps.
