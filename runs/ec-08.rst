ec-08: the top on the routed partition's views
==============================================

The top was run again with the pins out of the first placement pass, as in ec-06, but now with the
partition's abstract and timing views written by make from the routed partition of cp-03, where
ec-06 had used views kept outside the build. Placement came out at -8.8 ps, the worst end being
the free ``scan_en`` pin of ``u_partition_2``, and global and detailed routing closed with no
violation and no antenna fault.

Setup after routing missed by 60.3 ps on the pooled output register::

   u_pool_gather.pool_data[220]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1102.34 1162.62  -60.28 (VIOLATED)
        1   54.56  310.90   64.45  947.25 ^ _24368_/Y (NAND2x2_ASAP7_75t_SL)
                   674.47  215.36 1162.62 ^ u_pool_gather.pool_data[220]$_DFF_P_/D

The last gate of the beat select drives 55 fF of routed wire to the register, with a slew of
674 ps at its D pin. Placement had estimated the net short, and nothing after placement repairs
slew or load. The ``scan_en`` ends (-45 ps) are timed in the flow only, where ``scan_en`` is left
free so that shift paths get hold repair; sign-off holds it at 0 in ``func``.

==================  ==========  ==========
                    ec-06       ec-08
==================  ==========  ==========
placed setup WNS    -48.0 ps    -8.8 ps
final setup WNS     +39.8 ps    -60.3 ps
final hold WNS      +7.8 ps     +6.7 ps
column utilisation  59.1%       58.4%
router violations   0           0
==================  ==========  ==========

Whole sign-off run
------------------

The top's whole sign-off run on this layout passed 23 checks, among them lvs, routing, clocks,
crossings, power, ir (1.70% with each partition at the 73.1 mW of its own run), bench, gatesim,
coverage, mutants and levels. Its failures, as the report gives them::

   FAIL  slack        setup/func/SS: -0.069747 ns, u_pool_gather.pool_valid$_DFFE_PP_/QN to
                      u_pool_gather.pool_data[220]$_DFF_P_/D; 5 of 15008 endpoints miss, by 0.1325 ns in all
   FAIL  electrical   slew/func/SS: 9 pins over; worst u_pool_gather.pool_data[220]$_DFF_P_/D 0.7219 ns (at most 0.32)
   FAIL  drc          rule/M7.W.2: 494 of 'Max. horizontal width of M7 : 640nm'
                      rule/V6.S.1-2-3: 5137 of 'Min. spacing between V6 : 45nm'
   FAIL  structure    unread_input: 27 unread inputs not listed (cfg_wdata[4] to [30])
   FAIL  equiv, rtl   macros: 8 of 1167 macro inputs differ: u_partition_*/scan_in[*]
   ERROR record       runs/signoff.csv has no row for embedding_cache

The unread write-data bits are now listed with their reason, and the partitions' scan inputs are
held with ``scan_en`` in the equivalence checks; a run of ``equiv`` and ``structure`` alone then
passed. The setup, slew and DRC items and the record stay open in the pending list. The DRC
markers sit on the M6 to M9 via stacks of the top grid (for example at 183.08, 110.58 um), where
the M7 landing of each stack is as wide as the M9 strap.
