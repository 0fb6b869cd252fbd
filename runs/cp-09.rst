cp-09: trial 6, signed off: the partition with the setup repair left out where met
===================================================================================

The partition of trial 6 (commits e8ec715 and d017307 with the margins of that day: setup 10 ps
before routing, 15 ps in the ECO stage; hold 0 before routing, 6 ps in the ECO stage), the first
release 1.1 layout with a whole sign-off run (``signoff run signoff/codebook_partition.toml
--record``, 16 minutes at -j 8). The top of the same trial is ec-17.

Verdict::

   FAIL  goals        4 of 5 items passed
           fail die_area_um2: 17495 (at most 17440)
   figures: synth_cells=21740 die_area_um2=17495 core_area_um2=16909 cell_area_um2=3217.7
            power_mw=28.377 setup_slack_ns=0.04076 hold_slack_ns=0.005581
   SIGNOFF FAIL codebook_partition (not signed off): 27 passed; failed: goals

Every other check passed, the equivalence, gate-level and mutation checks among them. The die
failed the outline goal: the netlist has 61 um2 more cells than release 1.0's, and at 52.0% the
core took one more row (168.80 x 100.17 um). cp-10 raises the target to 52.2%.

Power by part (``signoff/scripts/power_parts.py``, TT, the locked workload), against release
1.0's partition (its rebuild, sign-off's power check alone, run with ``--only power``)::

   Release 1.0 (cp-04 rebuilt):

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

   cp-09:

   ============================================  ========  =========  =======  =====
   part                                          internal  switching  leakage  total
   ============================================  ========  =========  =======  =====
   clock                                         0.47      0.83       0.00     1.30 
   sequential                                    2.66      0.29       0.00     2.95 
   combinational                                 1.26      1.81       0.03     3.09 
   macro                                         2.87      0.10       2.06     5.03 
   all instances                                 7.26      3.03       2.09     12.38
   beyond the instances (allowance, partitions)                                16.00
   power_mw                                                                    28.38
   ============================================  ========  =========  =======  =====

The banks' internal power, which is their clock energy, fell from 47.4 to 2.9 mW; their
leakage, 2.1 mW, and the specification's allowance of 1.0 mW a bank, 16 mW, stand.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (cp-04)
     - cp-09
   * - power (mW, TT, workload)
     - 73.1
     - 28.4
   * - cell area (um2)
     - 3,156.3
     - 3,217.7
   * - setup WNS at SS (ps)
     - +24.5
     - +40.8
   * - hold WNS at FF (ps)
     - +11.5
     - +5.6
   * - die (um2)
     - 17,356
     - 17,495 (goal 17,440: missed)

Sign-off read hold 0.6 ps below the flow's final timing (+5.58 against +6.2 ps), the figure behind
the partition's ECO hold margin of 6 ps.
