Releases
========

One row a release: its commit, what was run from a clean checkout, and the signed-off figures of
each level (setup at SS, hold at FF, power at TT on the locked workload, cell area, run). Flat
timing is both levels timed together.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - state
     - partition
     - top and block
     - flat timing
   * - 1.0
     - b79a666
     - clean checkout: ``make signoff`` and ``--release`` SIGNOFF PASS on both levels, ``make
       handoff`` read back within 1 ps (worst slacks)
     - setup +24.5 ps, hold +11.5 ps, 73.1 mW, 3,156.3 um2 (cp-04)
     - setup +63.3 ps, hold +10.3 ps, 328.9 mW, 4,373.9 um2 (ec-12)
     - setup +23.6 ps, hold +10.3 ps, skew 43.0 ps (place-and-route tool's timer)
   * - 1.1
     - 7170651
     - clean checkouts: ``make signoff`` and ``--release`` SIGNOFF PASS on both levels (run A at
       0a05f13, run B at 34d7d10, same layout and sign-off inputs), ``make handoff`` read back 12
       of 12 sets at 7170651 in both runs' folders, the 100 worst endpoints of each check within
       1 ps
     - setup +43.9 ps, hold +5.3 ps, 28.3 mW, 3,192.4 um2 (cp-11)
     - setup +19.4 ps, hold +6.6 ps, 138.4 mW, 4,115.6 um2 (ec-28)
     - setup +16.4 ps, hold +5.3 ps, skew 61.5 ps (sign-off's timer)
   * - 1.2
     - 122c6f7
     - clean checkouts: ``make signoff``, ``--release`` and ``make handoff`` at 122c6f7 (run B):
       SIGNOFF PASS on the partition and on the ECO's top, ``[frozen]`` judged (0 start cells
       moved or resized), read-back 12 of 12 sets at every endpoint within 1 ps. Run A at 7d96b87
       gave the same layout and verdicts.
     - as release 1.1 (cp-11)
     - setup +21.0 ps, hold +6.5 ps, 138.5 mW, 4,134.6 um2 (eco-01)
     - setup +16.2 ps, hold +5.3 ps, skew 61.5 ps (sign-off's timer)
   * - 1.3
     - cc5685d
     - clean checkout at a03893d: ``make signoff`` and ``--release`` SIGNOFF PASS on both levels
       with spares, ``[frozen]`` judged (0 start cells moved or resized). ``make handoff`` at
       cc5685d read back 12 of 12 sets at every endpoint within 1 ps.
     - setup +43.5 ps, hold +5.3 ps, 28.3 mW, 3,255.3 um2 (spares-cp-01)
     - setup +21.0 ps, hold +6.5 ps, 138.5 mW, 4,211.8 um2 (spares-ec-02)
     - setup +16.2 ps, hold +5.3 ps, skew 61.5 ps (sign-off's timer)
   * - 1.4
     - 4401900
     - clean checkout at 4401900: ``make signoff`` and ``--release`` SIGNOFF PASS on the
       partition with spares and the metal ECO's top, ``[frozen]`` with ``base_layers`` judged (0
       cells added, removed, moved or resized), ``make handoff`` read back 12 of 12 sets at every
       endpoint within 1 ps
     - as release 1.3 (spares-cp-01)
     - setup +19.2 ps, hold +6.3 ps, 138.5 mW, 4,211.8 um2 (meco-01)
     - setup +15.6 ps, hold +5.3 ps, skew 61.5 ps (sign-off's timer)

   * - 1.5
     - 7de9626
     - clean checkout at 7de9626: ``make -j2 signoff`` SIGNOFF PASS on all four configurations
       (release 1.4's part, its layouts equal to meco-01's, and the 1.2 GHz grade at 0.833 ns),
       ``--release`` SIGNOFF PASS on all four, ``make handoff`` read back 24 of 24 sets within 1 ps (rerun at 638870d after a file-list key fix), ``make regress`` 5 of 5;
       ``make -j2 signoff`` again at 41ecbe1, with flat timing at the grade's own clock (flat-1200)
     - 1.1 GHz: as release 1.3 (spares-cp-01); 1.2 GHz grade: setup +37.5 ps, hold +5.1 ps,
       30.8 mW, 3,182.2 um2 (g1200-08)
     - 1.1 GHz: as release 1.4 (meco-01); grade: setup +19.1 ps, hold +6.3 ps, 150.7 mW,
       4,300.2 um2 (g1200-10, release run)
     - 1.1 GHz: as release 1.4; grade: setup +20.1 ps (flat-1200), hold +5.1 ps, skew 91.3 ps
       (sign-off's timer)

The records are `release 1.0 <release-1.0.rst>`__, `release 1.1 <release-1.1.rst>`__,
`release 1.2 <release-1.2.rst>`__, `release 1.3 <release-1.3.rst>`__,
`release 1.4 <release-1.4.rst>`__ and `release 1.5 <release-1.5.rst>`__, whose flat timing at
the grade's clock is in `flat-1200 <flat-1200.rst>`__.
`signoff.csv <signoff.csv>`__ holds the figures of every configuration.

Release 1.5: the 1.2 GHz grade
------------------------------

Release 1.5 adds a speed grade of revision 3 at 0.833 ns, built anew from RTL as a drop-in for the
1.1 GHz part, which stays release 1.4 as released. The grade keeps function, registers, ``ID``,
every port's cycle, the outline, the pins and their order, the port budgets and the corners
("1.2 GHz grade: plan of changes"; trials g1200-01 to g1200-10).

Closed:

- SIGNOFF PASS at 0.833 ns on both of the grade's configurations, under ``make signoff`` and with
  the release bars, from a clean checkout; release 1.4's part in the same run, its layouts equal
  to meco-01's checksums.
- Flat setup and hold met at 1.2 GHz, timed with the grade's constraints (flat-1200); insertion
  288.0 to 379.3 ps and skew 91.3 ps at SS; SLVT 13.0% and 11.3%; rate 0.498 rows a cycle and hit latency 8 cycles.
- The grade's changes, each with its report line: SRAM gate feed buffers (partition adders), the
  tag RAM and the pooled output register clocked early on purpose, ``pool_ready`` as the last
  kept select in ``pool_gather``, the partition's scan outputs re-budgeted, spares placed with the
  logic, the outlines and pins frozen.
- A proof that the grade's ``pool_gather`` equals revision 3's, a paired simulation, 17
  hand-made mutants killed by the locked bench, the review's G rows.
- CI on the grade's RTL; ``make regress`` for the released revisions' benches.

Weaknesses: the grade's hold margins (+5.1 ps in the partition and flat at FF), the pooled output
register's clock set by hand between two limits, no back-pressured power run, and those of
release 1.4, which the README lists.

Release 1.4: revision 3 in metal
--------------------------------

Release 1.4 is release 1.3 with revision 3 (``STATUS.lookup_stall``, ``ID`` 0x454D4303) wired from
13 spare cells of the top in new metal: 0 cells added, removed, moved or resized, ``[frozen]``
with ``base_layers`` judged, and M1 to M7 and V1 to V6 changed (meco-01). The partition is
release 1.3's. Its record is `release 1.4 <release-1.4.rst>`__.

Closed in release 1.4:

* revision 3 in the specification, the interface, the reference model and the bench patch, with
  twelve hand-made mutants of the new logic, each killed by the revision-3 test alone
  (`rev3-bench <rev3-bench.rst>`__)
* the metal-only ECO: only the changed nets routed, every other wire held; the clock leaf kept
  with a branch to the new flop; the flop in scan chain 5 (856 flops); the spare note's rules
  corrected where they proved wrong
* the changed masks listed by an own check, the spare count with the used cells, the except list
  checked against the clocked spares, each seen to fail on a bad copy
* the constraints checks of the flow and the read-back shown failing on an unclocked ordinary
  register and on a used spare flop
* the independent review of revision 3, R3-1 to R3-9 in the design review

Figures by release
------------------

Release 1.4's figures come from spares-cp-01 and meco-01, and release 1.3's from spares-cp-01 and
spares-ec-02, each with flat timing from its release run. The partition is the same in releases
1.1 and 1.2, and in releases 1.3 and 1.4.

.. list-table::
   :header-rows: 1

   * - target
     - specification or goal
     - release 1.4
     - release 1.3
     - release 1.2
     - release 1.1
     - release 1.0
   * - power at TT on the locked workload
     - partition 32 mW, block 160 mW (release goals)
     - 28.3 mW and 138.5 mW
     - 28.3 mW and 138.5 mW
     - partition 28.3 mW, block 138.5 mW
     - 28.3 and 138.4 mW
     - 73.1 and 328.9 mW
   * - cell area
     - partition 3,220, top 4,150 um2 (release goals)
     - 3,255.3 and 4,211.8 um2 (no cell added by the metal ECO, goal 4,212)
     - 3,255.3 and 4,211.8 um2 (with 62.9 and 77.2 um2 of spares, goals 3,260 and 4,220)
     - 3,192.4 and 4,134.6 um2
     - 3,192.4 and 4,115.6 um2
     - 3,156.3 and 4,373.9 um2
   * - setup at SS
     - >= 0, +15 ps (release goal)
     - partition +43.5 ps, top +19.2 ps (goal +19.0), flat +15.6 ps
     - partition +43.5 ps, top +21.0 ps, flat +16.2 ps
     - partition +43.9 ps, top +21.0 ps, flat +16.2 ps
     - +43.9, +19.4, +16.4 ps
     - +24.5, +63.3, +23.6 ps
   * - hold at FF
     - >= 0, +5 ps (release goal)
     - partition +5.3 ps, top +6.3 ps, flat +5.3 ps
     - partition +5.3 ps, top +6.5 ps, flat +5.3 ps
     - partition +5.3 ps, top +6.5 ps, flat +5.3 ps
     - +5.3, +6.6, +5.3 ps
     - +11.5, +10.3, +10.3 ps
   * - start cells moved or resized by the ECO
     - as few as the change allows (release 1.2 goal)
     - 0 and 0, and none added or removed (13 spares used)
     - 0 and 0 (506 and 621 spare and tie cells added)
     - 0 and 0 (215 added, 51 removed)
     -
     -
   * - sustained rate, random codes, all hits
     - >= 0.45 rows a cycle
     - 0.498
     - 0.498
     - 0.498
     - 0.498
     - 0.498
   * - hit latency to the last accumulator write
     - <= 9 cycles
     - 8
     - 8
     - 8
     - 8
     - 8
   * - clock insertion, pin to every flop and macro
     - <= 600 ps
     - 319.4 to 380.9 ps at SS
     - 319.4 to 380.9 ps at SS
     - 319.4 to 380.9 ps at SS
     - 319.4 to 380.9 ps
     - 326.5 to 369.5 ps
   * - skew across the hierarchy
     - <= 100 ps
     - 61.5 ps at SS
     - 61.5 ps at SS
     - 61.5 ps at SS
     - 61.5 ps
     - 43.0 ps
   * - SLVT share of cells
     - <= 28%
     - partition 11.2%, top 9.8%
     - partition 11.2%, top 9.8%
     - partition 11.4%, top 10.0%
     - 11.4% and 10.1%
     - 8.2% and 8.9%
   * - static IR drop
     - 1% partition, 2% top
     - 0.34% and 0.68%
     - 0.34% and 0.68%
     - 0.34% and 0.68%
     - 0.34% and 0.68%
     - 0.46% and 1.75%
   * - die outline
     - at most 17,440 and 96,490 um2
     - 17,402 and 96,188 um2
     - 17,402 and 96,188 um2
     - 17,402 and 96,188 um2
     - 17,402 and 96,188 um2
     - 17,356 and 96,008 um2
   * - cells, synthesis
     - about 112,000
     - 21,740 and 15,534
     - as release 1.2
     - 21,740 and 15,590, 102,550 in all
     - 21,740 and 15,565, 102,525
     - 21,227 and 15,705, 100,613
   * - DRC and LVS
     - no class beyond a stock block's
     - both levels clean on the sampled windows, LVS clean
     - both levels clean on the sampled windows
     - both levels clean on the sampled windows and the further seeds
     - clean on the sampled windows
     - clean

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.2 with 22 spare groups in the partition and 27 in the top, put into free
sites as a placement ECO on each routed level. No cell of release 1.2 moved or changed master, and
only the tie nets were routed. Each group holds 21 spare gates and flops of revision 2's cone
kinds and two tie cells. Every input is tied low and every output is open, the flops' clocks are
tied and on no scan chain, and all are named ``spare_*``. "Spare cells" gives the plan and the
rules for a metal-only ECO that uses them.

The insertion is a stage of its own (``flow/scripts/spares.tcl``, ``mk/spares.mk``) on release
1.2's routed levels, checked against their checksums. Each level has its own sign-off
configuration (``signoff/codebook_partition_spare.toml``, ``signoff/embedding_cache_spare.toml``)
whose ``[frozen]`` table starts at release 1.2's level and excepts ``spare_*``. The runs are
`spares-cp-01 <spares-cp-01.rst>`__ and `spares-ec-02 <spares-ec-02.rst>`__.

The first hand-off run stopped on the spare flops' tied clocks in the read-back's constraints
check. cc5685d allows those pins alone there, and commits after it change documents only.

Closed in release 1.3:

* the spare plan and its figures measured on the layouts: 1.97% and 1.87% of the cell area, every
  control register within 13 um of a spare flop, groups counted by master and region as an own
  check (``make check-spares``, seen to fail on a spare input moved onto the clock)
* R2-3, the customer confirmed the occupancy reading of ``live``, now stated in the specification
  and the interface
* R2-11, an own check proves on the final netlists that no held bit of a qualified crossing
  reaches a register of the other domain while its qualifier is inactive (98 of 98 on the top, the
  partition has one domain), and fails on a bad copy (``make check-crossing-glitch-fault``)
* the ECO's repair. The ECO script can keep start loads on their drivers and isolate only the new
  branch (``ECO_ISOLATE_NEW_LOADS``, ``make eco-trial``). Its trial on revision 2 left 1 start pin
  behind a new buffer (46 in eco-01), and release 1.2's layout stays as released
  (`eco-02 <eco-02.rst>`__).

Known weaknesses at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The spare flops' clocks are tied. A fix that uses one must join it to a clock leaf, which adds a
  sink to the tree and then needs a ``clock_tree`` exception. The spare flops are on no chain.
* In the top the spares keep clear of the clock nets' M1 and M2 wires, which spreads a group over
  up to 11 um. Without the clearance three gated clock leaves were rerouted and flat timing's
  port-budget reference pin moved, which cost ``pool_ready`` 2.1 ps of setup (spares-ec-01).
  Flat timing's budgets follow the clock pin nearest the mean arrival and jump with small changes
  of the tree.
* The crossing glitch check assumes the protocol, that held bits change only while the receiving
  qualifier is inactive, which the bench checks. A register-port reset during a transfer is not
  covered.
* Releases 1.2 and 1.3 keep eco-01's layout, whose repair buffered start nets that gained new
  pins. 1,339 setup endpoints at SS lose more than 2 ps against release 1.1, the least slack
  among them +25.3 ps. The changed script's trial (eco-02) still loses more than 2 ps at 1,248,
  most of it coupling from new and rerouted wires beside unchanged nets, which the script does not
  address. The 15 new flops share one clock leaf, now 49 sinks.
* The router's own post-route reading of the ECO's count path is +10.0 ps, where sign-off reads
  +25.3 ps. The ECO judges the routed patch by sign-off alone (`extraction-1.2 <extraction-1.2.rst>`__).
* The place-and-route tool's timer reads an output's ``-max`` budget from the reference register's
  early arrival with partial common-path credit, where sign-off's timer takes its late arrival.
  Read that way, flat timing gives the pooled outputs -12.7 ps at SS (``pool_data[159]``, ec-28).
  Flat timing runs in sign-off's timer (tools/README.rst), and the top's own sign-off passes them.
* Hold at FF keeps little over the 5 ps goal (partition +5.3 ps, top +6.5 ps, flat +5.3 ps).
  Release 1.1's flow keeps the lookup inputs' hold allowance of 8 ps, since its extractor places
  coupling along each wire and sign-off's at each segment's end (extraction-1.2).
* The flow's final report and its tree and route stages still choose the port budgets' reference
  register before the extracted wires are read. Only the top's ECO stage reads the constraints
  again on them.
* Flat timing in shift mode holds ``scan_en`` on the scan flops' SE pins rather than at the port,
  so paths through other logic that ``scan_en`` reaches are timed for both of its values.
* Timing and power through the SRAMs rest on typical-only Liberty and are estimates. The macros'
  clock power follows their gated clocks, and their leakage and the specification's allowance
  (1.0 and 2.5 mW a macro) stand.
* The rule deck runs on a sample of each die's windows. The further seeds leave about half of the
  partition's windows and most of the top's unchecked (`drc-samples <drc-samples.rst>`__).
* The top's IR figure depends on the bump array's position (one bump a rail every 50 um, phase at
  the die's south-west corner).
* Mutant survivors are partition 12 and 96 and the top's 99 and 106, all in the partition RTL.
  ``make mutant-proofs`` proves each one equivalent at the partition's ports
  (`verification-m3 <verification-m3.rst>`__ and `mutants-1.2 <mutants-1.2.rst>`__), 106 in two
  steps through a copy whose lanes ignore the data of skipped arrivals. The proofs start from zero
  registers with ``scan_en`` at 0, and the sign-off command still lists all four. The ECO's mutant
  draw put no mutant into the new logic, and eight hand-made mutants of it each fail the bench's
  ``miss_level`` test.
* The read-back pairs an endpoint's paths of several path groups by slack order, since neither
  list names the group. A fault that swapped two groups' slacks at one endpoint would not show.
* CI's budget is 30 minutes at eight threads with no other run on the machine. At cc5685d,
  ``make ci`` by hand in a clean checkout took 922 s alone at eight threads, 12 of 12 steps
  (release 1.3's record). The package step of ``.ci/run`` was not part of that time.
* The bench's R9 check is bounded to one-row resident lookups (verification-m3).
* A register request in the two or three edges after ``rst_n`` falls can still be performed
  (stated in the interface).
* Shift mode in a stock OpenSTA matches sign-off only without the kit clock gates' ``when``
  conditions ("Integration notes"), which also stand in front of every SRAM.

Release 1.2: revision 2 by ECO
------------------------------

Release 1.2 is revision 2 (``MISS_LEVEL`` at 0x0038, the miss merge's live entries and their
peak, and ``ID`` 0x454D4302), taken into release 1.1's routed top by a functional ECO ("Revision 2
as a functional ECO"). rtl/, tb/, constraints/ and the flow stay at release 1.1, and eco/ holds
the revision's RTL and bench patches, the cone patch and the ECO's layout script. The ECO has its
own sign-off configuration, ``signoff/embedding_cache_eco.toml``, whose ``[frozen]`` table starts
at release 1.1's routed top. The ECO's run is `eco-01 <eco-01.rst>`__.

Run A's hand-off list refused the ECO's files. fd7e6bc fixed their naming in ``mk/handoff.mk``,
and commits after 122c6f7 change documents only.

Closed in release 1.2:

* the change in the specification, the interface, the reference model and the bench patch, read
  by a reviewer with no part in it ("Design review", R2-1 to R2-14, with what covers each)
* the ECO: 215 cells added, 51 removed, none of release 1.1's moved or resized, chain 0 at 871 top
  flops, the start checked against release 1.1's checksums, timed on sign-off's extraction of the
  start with no hold allowance on the lookup inputs
* the cause of the flow's and sign-off's disagreement on the west channel's clock nets, the
  coupling capacitance's place on each wire segment (`extraction-1.2 <extraction-1.2.rst>`__).
  Release 1.1's flow keeps its allowance, and the ECO needs none.
* the hand-off read-back over every endpoint of every mode and corner, whose far-endpoint
  differences were the comparison's own fault (`readback-1.2 <readback-1.2.rst>`__)
* the top's release 1.1 mutant survivors 99 and 106, both proved equivalent
  (`mutants-1.2 <mutants-1.2.rst>`__)
* the further DRC seeds on release 1.2's layouts, and the integration notes' supply, drop, scan
  and clock figures at release 1.2

Release 1.1: SRAM clock gates
-----------------------------

Release 1.1 gates every SRAM's clock and keeps each hold margin once, where a measured
correlation supports it. The trials are cp-05 to cp-11 and ec-13 to ec-28 (`runs <index.rst>`__).

Building the earlier releases
-----------------------------

Releases 1.2 and 1.1 stay buildable at release 1.3's commit with ``make RELEASE=1.2 signoff`` and
``make RELEASE=1.1 signoff``, then ``release`` and ``handoff`` with the same setting.
``make RELEASE=1.1 signoff`` builds the same layouts and signs off release 1.1's top in place of
the ECO's, and a checkout of 7170651 builds it too. Neither was run end to end at cc5685d. Release
1.3's own run builds release 1.2's layouts of both levels from synthesis on the way, and its start
check found them byte for byte equal to release 1.2's (``flow/spares.sha256`` holds the DEF,
netlist and chain report of each level). The sign-off runs of release 1.2's levels were not repeated at that
commit.
