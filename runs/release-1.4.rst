Release 1.4: the release run
============================

Release 1.4 is revision 3 (``STATUS.lookup_stall``, ``ID`` 0x454D4303) made in metal on release
1.3's top (meco-01), with release 1.3's partition (spares-cp-01). The release run cloned the
repository at 4401900 into a new folder with an empty build folder, and ran the steps in order on
8 threads (``make -k signoff``, so that one failure would not hide another).

======================================  ==========  ======================================
step                                    time        result
======================================  ==========  ======================================
``make signoff``                        2,816 s     exit 0
``make release`` (``--release``, both)  1,657 s     exit 0
``make handoff``                        297 s       exit 0, read-back 12 of 12
======================================  ==========  ======================================

Two earlier attempts at 6cfa611 and c248512 stopped in ``make signoff``: the metal ECO's start
check did not wait for release 1.3's chain report, and the sign-off of the ECO's top did not wait
for revision 3's sources and netlist, because their names were read before they were set. Both
were fixed in the make files (c248512, 4401900); the dev build had hidden them.

``make signoff`` built both levels from synthesis, ran release 1.2's ECO on release 1.1's top, put
the spares into both levels (starts checked against ``flow/spares.sha256``), checked release 1.3's
levels against ``eco/rev3/start.sha256``, ran the metal-only ECO, synthesized revision 3 for
equivalence, signed off the partition with spares and the ECO's top, timed them flat and ran the
own checks. The ECO's DEF, netlist and chain report equal meco-01's byte for byte. From its log::

   SIGNOFF PASS codebook_partition_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   meco: 43 pins moved, 13 new nets, 33 nets touched
   stage meco: exit 0 after 11 s
   SIGNOFF PASS embedding_cache_meco: 31 passed; not applicable: antenna, rebuilt, faults
   flat func SS clk sinks 18703 insertion_ps 319.4 to 380.9 skew_ps 61.5 early_late_window_ps 107.1
   flat func SS setup_ps 15.6 hold_ps 18.7
   flat func FF setup_ps 184.5 hold_ps 5.3
   flat shift SS setup_ps 5159.5 hold_ps 18.7
   flat shift FF setup_ps 5519.6 hold_ps 5.3
   cells 24036: RVT 15480, LVT 5875, SLVT 2681 (11.2%), limit 28%
   cells 22539: RVT 18241, LVT 2097, SLVT 2201 (9.8%), limit 28%
   SCAN PASS   (top: chain 5: 2328 stages, 160 bits checked)
   XCHECK PASS (revision 3's RTL and ID)
   GLITCH PASS (top: 99 of 99 endpoints proved glitch-free)
   constraints register / spare / spare-clock: failed as expected; clean: passed (flow and read-back)
   frozen except: signoff/embedding_cache_eco.toml lists the ECO's 51 removed cells and 15 new flops
   embedding_cache: 27 groups, 621 spare cells, 13 in use
   masks: 13 layers differ: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   meco: 1 spare flops clocked, each named in [frozen] except: spare_26_flop0
   masks: 16 layers differ: 1/0, 1/251, 2/0, ... (the fault copy, one cell moved: failed as expected)

The ECO's top was judged with ``[frozen]`` keeping ports, placement, ``base_layers``,
``clock_tree`` (except ``spare_26_flop0``), pins, pin order and outline: 0 changes in each, and
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0. Its equivalence with
revision 3's synthesized netlist proved 6,927 of 6,927 registers, and the record check passed
against runs/signoff.csv.

``make release``::

   SIGNOFF PASS codebook_partition_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS embedding_cache_meco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` built the hand-off set of both levels (the top's from ``build/meco``, 26 files)
and read every SDC back against sign-off::

   embedding_cache func SS          setup    19.331 /    19.228 (+0.103)   hold    20.081 /    20.081 (-0.000)
   embedding_cache func FF          setup   187.974 /   187.949 (+0.025)   hold     6.255 /     6.255 (+0.000)
   codebook_partition func FF       setup   272.657 /   272.624 (+0.033)   hold     5.312 /     5.312 (+0.000)
   12 passed, 0 failed

Every endpoint of each check, each path group's path, was within 1 ps (largest 0.112 ps) in all
12 sets.

Figures against release 1.3
---------------------------

====================================== ================ ================
figure                                 release 1.3      release 1.4
====================================== ================ ================
partition setup at SS / hold at FF     +43.5 / +5.3 ps  +43.5 / +5.3 ps
top setup at SS / hold at FF           +21.0 / +6.5 ps  +19.2 / +6.3 ps
flat setup at SS / hold at FF          +16.2 / +5.3 ps  +15.6 / +5.3 ps
clock insertion at SS, skew (flat)     319.4-380.9,     319.4-380.9,
                                       61.5 ps          61.5 ps
power at TT, partition / block         28.30 / 138.48   28.30 / 138.48 mW
cell area, partition / top             3,255.3 /        3,255.3 /
                                       4,211.8 um2      4,211.8 um2
spare cells used, top                  0 of 621         13 of 621
scan chain 5, top / in all             855 / 2,327      856 / 2,328
SLVT share, partition / top            11.2% / 9.8%     11.2% / 9.8%
drop, partition / top                  0.34% / 0.68%    0.34% / 0.68%
masks changed against release 1.3      (base layers)    M1-M7, V1-V6
====================================== ================ ================

The top's setup and flat setup lost 1.8 and 0.6 ps. The flag is a new register on a port path, so
the port budgets' reference register changed (meco-01, R3-3 of the design review).

CI
--

``CI_THREADS=8 make ci`` in a clean checkout of 4401900 with an empty build folder and an empty
``HOME``: 15 of 15 steps passed in 1,617 s, against the budget of 1,800 s. The release run's
``make signoff`` shared the machine for the whole of it (16 threads on 15 cores), so the times are
no less than CI alone would take. The package installation of ``.ci/run`` was not run or timed.

============================ ======= ======
step                         time    result
============================ ======= ======
partition-bench              131 s   passed
top-bench                    290 s   passed
eco-sources                  0 s     passed
eco-bench                    331 s   passed
rev3-sources                 0 s     passed
rev3-bench                   512 s   passed
rev3-mutants                 157 s   passed
partition-synthesis          26 s    passed
partition-placement          10 s    passed
partition-equivalence        6 s     passed
partition-floorplan-targets  3 s     passed
partition-early              61 s    passed
top-synthesis                52 s    passed
top-early                    32 s    passed
model-tests                  5 s     passed
============================ ======= ======

Not run
-------

``make RELEASE=1.3 signoff``, ``RELEASE=1.2`` and ``RELEASE=1.1`` were not run end to end at this
commit. Release 1.3's and 1.2's layouts were rebuilt on the way and matched their checksums.
