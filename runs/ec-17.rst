ec-17: trial 6, signed off: the top with the setup repair left out where met
============================================================================

The top of trial 6 on the partition cp-09 (setup 10 ps before routing and 15 ps in the ECO stage,
hold 0 before routing and 6 ps in the ECO stage, the setup repair left out where its margin is
met). Flow: setup +17.8 ps, hold +6.1 ps, 4,273 um2 of cells with taps; hold buffers 422 at the
tree, 41 on global routes, 145 in the ECO stage (608 against release 1.0's 2,643). Its whole
sign-off run (``signoff run signoff/embedding_cache.toml``, 34 minutes at -j 8, beside other
runs) read::

   FAIL  levels       codebook_partition: build/signoff/codebook_partition/report.json says FAIL
   FAIL  goals        5 of 7 items passed
           fail die_area_um2: 96558 (at most 96490)
           fail hold_slack_ns: 0.004051 (at least 0.005)
   FAIL  record       (the figures of release 1.0)
   figures: synth_cells=15472 die_area_um2=96558 cell_area_um2=4124.7 power_mw=138.72
            setup_slack_ns=0.027179 hold_slack_ns=0.004051
   SIGNOFF FAIL embedding_cache (not signed off): 27 passed; failed: levels, goals, record

The mutation, equivalence, gate-level, crossing and rule-deck checks passed. The die grew with
cp-09's partition. Hold missed the 5 ps goal by 0.95 ps on the scan-in pins of the pooled
output's flops, behind their clock gate, where the flow read +6.1 ps: sign-off reads 2.05 ps less
there. Flat timing over cp-09 and ec-17 (``make flat-timing``) read the same endpoint at +3.9 ps
and failed its hold goal; setup +21.2 ps at SS, clock insertion 322.8 to 396.8 ps, skew 74.0 ps.
ec-21 repairs hold to 8 ps at the top.

Power by part (TT, the locked workload). The top counts each partition at its own run's
power_mw (cp-09, 28.38 mW) and each column RAM's allowance of 2.5 mW, outside the instances::

   ============================================  ========  =========  =======  ======
   part                                          internal  switching  leakage  total 
   ============================================  ========  =========  =======  ======
   clock                                         0.63      1.08       0.00     1.71  
   sequential                                    3.24      0.21       0.00     3.45  
   combinational                                 0.84      2.29       0.03     3.17  
   macro                                         3.70      0.05       0.64     4.39  
   all instances                                 8.41      3.62       0.68     12.72 
   beyond the instances (allowance, partitions)                                126.01
   power_mw                                                                    138.72
   ============================================  ========  =========  =======  ======

Release 1.0's top read 328.9 mW in all (its release run). Its own part was not broken down by
part in this session: a power run of release 1.0's top needs the partition's whole sign-off run
beside it, which the rebuild of release 1.0 did not have.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (ec-12)
     - ec-17
   * - power, whole block (mW)
     - 328.9
     - 138.7
   * - cell area (um2)
     - 4,373.9
     - 4,124.7
   * - setup WNS at SS (ps)
     - +63.3
     - +27.2
   * - hold WNS at FF (ps)
     - +10.3
     - +4.05 (goal 5: missed)
