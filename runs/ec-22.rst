ec-22: release 1.1's candidate top
==================================

The top at commit 5a2cb0b on the partition cp-11: each RAM's gate beside the RAM one buffer level
above the flops' leaf buffers, setup repaired to 5 ps before routing on failing paths alone and
to 15 ps in the ECO stage, hold repaired before routing only where it misses and to 8 ps in the
ECO stage, whose constraints are read again on the extracted wires. Flow: ECO stage setup
+15.2 ps and hold +7.8 ps; 4,265 um2 of cells with taps; hold buffers 533 at the tree, 103 on
global routes, 522 in the ECO stage (1,158 against release 1.0's 2,643).

Whole sign-off run (``signoff run signoff/embedding_cache.toml --record -j 10``, 33 minutes,
beside the partition's run for 14 of them)::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       codebook_partition: no run of its own has judged this GDS
   FAIL  goals        6 of 7 items passed
           fail hold_slack_ns: 0.000623 (at least 0.005)
   figures: synth_cells=15565 die_area_um2=96188 cell_area_um2=4116.6 wire_length_um=4.7029e+05
            power_mw=25.212 setup_slack_ns=0.015245 hold_slack_ns=0.000623
   SIGNOFF FAIL embedding_cache (not signed off): 27 passed; failed: levels, goals

* Hold meets 0 but not the 5 ps goal: the worst ends are lookup_bag[11], [5], [3] and [7] into
  u_lookup_slice.slice_bag (+0.6 to +2.1 ps). Reading the constraints again in the ECO stage did
  not bring the flow's port reference to sign-off's. Listed in signoff/pending.
* levels: the cause was not found; listed in signoff/pending.
* Power: this run's power check ran while the partition's run was still going, and counted the
  four partitions at no power (25.2 mW, which runs/signoff.csv now holds for the top and must be
  recorded again). The power check alone, run again afterwards (``--only power --out``), read
  the block at 138.42 mW. Its IR figure (0.56%) is likewise without the partitions' current.

Power by part, from that second power run::

   Power of so11_top_power by part, mW (79675 instances, sign-off's power corner and workload)
   
   ============================================  ========  =========  =======  ======
   part                                          internal  switching  leakage  total 
   ============================================  ========  =========  =======  ======
   clock                                         0.66      1.10       0.00     1.77  
   sequential                                    3.24      0.19       0.00     3.43  
   combinational                                 0.86      2.25       0.03     3.13  
   macro                                         3.70      0.04       0.64     4.38  
   all instances                                 8.46      3.57       0.68     12.71 
   beyond the instances (allowance, partitions)                                125.71
   power_mw                                                                    138.42
   ============================================  ========  =========  =======  ======

Flat timing over cp-11 and ec-22 (``make flat-timing``), an own check, failed its setup goal::

   flat func SS setup_ps -3.1 hold_ps 18.4
   flat func FF setup_ps 179.8 hold_ps 5.4; clk insertion 329.8 to 395.3 ps at SS, skew 65.5 ps

The failing path is pool_data[179], an output port, whose budget flat timing counts from a
register inside a partition: flat timing takes the mean clock arrival over both levels' flops,
where sign-off takes the top's own, and the partitions' flops now come later than the column's.
The SLVT share (11.4% and 10.1%), scan shift and unknown-output checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (ec-12)
     - ec-22
     - release 1.1 goal
   * - power, whole block (mW)
     - 328.9
     - 138.4 (power check alone)
     - 160 or less
   * - cell area (um2)
     - 4,373.9
     - 4,116.6
     - 4,150 or less
   * - setup WNS at SS (ps)
     - +63.3
     - +15.2
     - +15 or more
   * - hold WNS at FF (ps)
     - +10.3
     - +0.6
     - +5 or more (missed)
   * - flat setup / hold (ps)
     - +23.6 / +10.3
     - -3.1 / +5.4
     - +15 / +5 (setup missed)
