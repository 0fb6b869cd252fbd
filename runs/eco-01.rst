eco-01: revision 2 on release 1.1's routed top
==============================================

The first functional ECO of the top, at 7d96b87. It takes revision 2 (``MISS_LEVEL`` at 0x0038,
``ID`` 0x454D4302) into ec-28, release 1.1's routed top, as "Revision 2 as a functional ECO"
describes. The partition is cp-11, unchanged. The start was checked against
``eco/start.sha256`` before the patch.

What the cone patch found
-------------------------

The resynthesized netlist has 15,590 cells against release 1.1's 15,565 (sign-off's count).
``eco/cone_patch.py`` compared 8,524 endpoints of the new netlist with the 8,509 of the routed
database. 10 registers are changed, the ``read_data`` bits 0 to 4 and 8 to 12, and 15 are new
(``live_count``, ``miss_live`` and ``miss_peak``, five bits each). The solver proved the other
8,499 equal, each within its 20 s limit::

   endpoints compared   8524 of the new netlist, 8509 of the database
   changed registers    10
   new registers        15
   cone cells           152
   cone nets            178

The script was seen to fail on bad input. With two inputs of the gate in front of
``u_config_registers.slot0_table[1]`` swapped in a copy of the new netlist, it found 11 changed
registers, that one among them. With that register deleted from the copy, it stopped
(``1 endpoints of the database are gone ... removing registers is not handled``). With a gate
whose third input was left open, it stopped on the open pin.

The layout script
-----------------

From the layout log (the router's timer; sign-off's extraction of the start, placement
estimates for the new nets)::

   eco start, sign-off's extraction: worst setup 0.4 ps, worst hold 6.6 ps
   eco: 152 cone cells and 15 registers added, 25 register inputs reconnected
   eco: 51 dead cells removed
   eco: 15 flops stitched between u_miss_merge.entry_live\[9\]$_DFFE_PP_ and u_miss_merge.entry_stale\[6\]$_DFFE_PP_
   eco: chain 0 from scan_in[0] now has 871 flops
   eco: eco__18228_/A moved from _06734_ to its branch net641
   eco patch endpoints: worst setup -14.8 ps, worst hold 26.8 ps over 41 pins
   eco patch endpoints after repair: worst setup 33.6 ps, worst hold 23.4 ps
   eco: 373 nets to route again
   eco: 0 start cells moved
   eco after routing, the flow's extraction: worst setup 7.2 ps, worst hold 7.9 ps

The start's setup of 0.4 ps is the router's reading of the output budgets, which sign-off reads
+19.4 ps (tools/README.rst). The 15 flops take the clock leaf ``clknet_leaf_63_clk`` of the
``entry_live`` flops, which grows from 34 to 49 sinks. The repair inserted 48 buffers. Some sit on
start nets that gained new loads, and start loads moved behind them (``load_slew15362`` on
``u_config_port.address[1]``). The detailed router reported no violation and the antenna check
none. A second run, after the cone patch was made again, printed the same figures.

Before the count was registered beside the miss merge, the trials of the same script placed the
population count between the miss merge and the register port. They missed setup on the patch's
endpoints by 520 to 670 ps before repair and kept 11 to 22 ps after it, until the targets
followed fan-in and the clock leaf followed the data cone. Those trials were not signed off.

Sign-off
--------

``signoff run signoff/embedding_cache_eco.toml -j 8 --record``, after the partition's own run
(both SIGNOFF PASS)::

   PASS  frozen       7 of 7 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  slack        36 of 36 items passed, 149 s
   PASS  bench        16 of 16 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1345 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS embedding_cache_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

[frozen] gives 215 cells added (152 cone cells, 15 flops, 48 buffers), 51 removed, 0 resized,
0 moved and 568 nets rerouted. The mutant check's two survivors are the top's release 1.1
survivors 99 and 106, in the partition RTL, which ``make mutant-proofs`` proves equivalent
(runs/mutants-1.2.rst). The check's draw put none of its 50 mutants into the new logic of
``config_registers``. Eight hand-made mutants of that logic each fail ``+test=miss_level``
(design review, R2-2); they were run by the bench alone, not by the sign-off check.

================================= ============== ============== ========================
figure                            ec-28 (1.1)    eco-01 (1.2)   goal
================================= ============== ============== ========================
setup at SS, sign-off             +19.4 ps       +21.0 ps       +15 ps
hold at FF, sign-off              +6.6 ps        +6.5 ps        +5 ps
``live_count[3]`` setup at SS     (new)          +25.3 ps
power at TT, workload             138.4 mW       138.5 mW       160 mW
cell area                         4,115.6 um2    4,134.6 um2    4,150 um2
drop, VDD / VSS                   0.68% / n.r.   0.68% / 0.50%  2%
SLVT share of cells               10.1%          10.0%          28%
flat setup at SS / hold at FF     +16.4 / +5.3   +16.2 / +5.3   +15 / +5 ps
clock insertion at SS, skew       319.4-380.9,   319.4-380.9,   600, 100 ps
                                  61.5 ps        61.5 ps
clock sinks, flat                 18,687         18,702
start cells moved / resized       (start)        0 / 0          0
================================= ============== ============== ========================

n.r.: not recorded in ec-28.

Endpoint by endpoint against release 1.1's sign-off lists, 15,013 setup and 15,010 hold
endpoints are in both:

============ ============================== ============================== =============
mode, corner setup: lose more than 2 ps     hold: lose more than 2 ps      new endpoints
============ ============================== ============================== =============
func SS      1,339, least slack +25.3 ps    36, least slack +44.4 ps       60
func FF      884, least slack +238.3 ps     29, least slack +8.8 ps        60
============ ============================== ============================== =============

The worst loss is 143.5 ps of setup at SS on a scan input with 525 ps left, and the endpoints that
lose were not sorted by cause.

Chains and own checks
---------------------

Chain 0 has 871 top flops, 2,342 stages with partition 0's chain 0; the other chains are as in
release 1.1. ``make own-checks`` passed: the scan shift through all nine chains (``chain 0: 2342
stages, 160 bits checked``), the unknown-output check on the patched RTL with the revision's
``ID`` (it fails with release 1.1's ``ID``), the SLVT share and the frozen exception list. The
new length is even, so ``scan_out[0]`` now delivers its bits true.

Pictures
--------

``doc/images/eco.png`` shows the 215 cells of the ECO highlighted on the top (``make
eco-picture``), and ``doc/images/eco_detail.png`` the box around them: the count and the new
flops by the tag RAM, the read multiplexer by the register port, and repair buffers between.

Not run
-------

The router's post-route figure on the patch is reported and not judged. The hold allowance on the
lookup inputs is 0 in the ECO, which times the start on sign-off's extraction; its cause is in
runs/extraction-1.2.rst.
