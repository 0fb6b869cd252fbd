ec-21: trial 10, signed off: the top's ECO hold margin at 8 ps
==============================================================

The top of ec-20 with its ECO stage repairing hold to 8 ps (commit 6551e6e), on the partition
cp-11. Flow: setup +14.0 ps, hold +7.8 ps, 4,264 um2 of cells with taps; hold buffers 533 at the
tree, 103 on global routes, 516 in the ECO stage. A clean clone of 6551e6e rebuilt both levels
from an empty build folder in 460 s to the same DEFs, byte for byte.

Whole sign-off run (``signoff run signoff/embedding_cache.toml --record -j 8``, 38 minutes
beside the partition's run and the clean clone's layout)::

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.001157 ns (at least 0), lookup_bag[6] to u_lookup_slice.slice_bag[6]$_DFF_P_/D;
                2 of 15010 endpoints miss, by 0.001365 ns in all
   FAIL  levels       codebook_partition: no run of its own has judged this GDS
   FAIL  goals        6 of 7 items passed
           fail hold_slack_ns: -0.001157 (at least 0.005)
   figures: synth_cells=15565 die_area_um2=96188 cell_area_um2=4116.2 power_mw=25.211
            setup_slack_ns=0.021762 hold_slack_ns=-0.001157
   SIGNOFF FAIL embedding_cache (not signed off): 26 passed; failed: slack, levels, goals

* Hold: the flow read +9.0 ps at lookup_bag[6]. Its port budgets counted from
  u_codebook_router.write_data[13], chosen when the ECO stage read the SDC, before the extracted
  wires; sign-off, at FF alone, counted from u_lookup_queue.g_slot[8].row[121], whose clock came
  10.2 ps earlier. ec-22 reads the constraints again on the extracted wires.
* levels: the partition's sign-off run had started while make was still writing the partition's
  GDS again (same layout, new file), so its report names another file than the one the top read.
* power_mw of 25.2 mW is this run's own: the partition's run had not ended when this run's power
  check read it, and the four partitions were counted at no power. It is not the block's power;
  ec-22 gives that.

Power by part, as this run measured it::

   ============================================  ========  =========  =======  =====
   part                                          internal  switching  leakage  total
   ============================================  ========  =========  =======  =====
   clock                                         0.66      1.10       0.00     1.77 
   sequential                                    3.24      0.19       0.00     3.43 
   combinational                                 0.86      2.24       0.03     3.13 
   macro                                         3.70      0.04       0.64     4.38 
   all instances                                 8.46      3.57       0.68     12.71
   beyond the instances (allowance, partitions)                                12.50
   power_mw                                                                    25.21
   ============================================  ========  =========  =======  =====
