Release 1.3: the release run
============================

Release 1.3 is release 1.2 with spare groups in both levels: 22 in the partition (spares-cp-01)
and 27 in the top (spares-ec-02), put into free sites of release 1.2's routed levels. Function,
ports, pins, clocks and ``ID`` are those of release 1.2. The release run cloned the repository
at a03893d into a new folder with an empty build folder, and ran the steps in order on 8 threads
(``make -k signoff``, so that one failure would not hide another).

======================================  ==========  ======================================
step                                    time        result
======================================  ==========  ======================================
``make signoff``                        2,820 s     exit 0
``make release`` (``--release``, both)  1,766 s     exit 0
``make handoff`` at a03893d             254 s       exit 2, read-back stopped (below)
``make handoff`` at cc5685d             241 s       exit 0, read-back 12 of 12
======================================  ==========  ======================================

``make signoff`` built both levels from synthesis, ran release 1.2's ECO on release 1.1's top,
checked both starts against ``flow/spares.sha256`` (release 1.2's DEF, netlist and chain report
of each level, which the rebuild matched byte for byte), put the spares into both levels, signed
off both, timed them flat and ran the own checks. The layouts with spares equal spares-cp-01's
and spares-ec-02's DEFs byte for byte. From its log::

   stage spares of codebook_partition: exit 0 after 5 s
   SIGNOFF PASS codebook_partition_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   stage spares of embedding_cache: exit 0 after 6 s
   SIGNOFF PASS embedding_cache_spare: 31 passed; not applicable: antenna, rebuilt, faults
   flat func SS clk sinks 18702 insertion_ps 319.4 to 380.9 skew_ps 61.5 early_late_window_ps 107.1
   flat func SS setup_ps 16.2 hold_ps 18.7
   flat func FF setup_ps 184.5 hold_ps 5.3
   flat shift SS setup_ps 5162.2 hold_ps 18.7
   flat shift FF setup_ps 5519.4 hold_ps 5.3
   cells 24036: RVT 15480, LVT 5875, SLVT 2681 (11.2%), limit 28%
   cells 22539: RVT 18241, LVT 2097, SLVT 2201 (9.8%), limit 28%
   SCAN PASS   (partition: 2 chains, chain 0 at 1,471 stages; top: 9 chains, chain 0 at 2,342)
   XCHECK PASS (patched RTL, revision 2's ID)
   GLITCH PASS (partition: one clock domain; top: 98 of 98 endpoints proved)
   frozen except: signoff/embedding_cache_eco.toml lists the ECO's 51 removed cells and 15 new flops
   spare_count: every group whole, tied and open, on no chain

Both levels were judged against runs/signoff.csv (record passed) and their ``[frozen]`` checks
passed: partition 506 cells added, top 621, none removed, resized or moved.

``make release``::

   SIGNOFF PASS codebook_partition_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS embedding_cache_spare: 31 passed; not applicable: antenna, rebuilt, faults

The first ``make handoff`` built the set and stopped in the read-back at every level, mode and
corner: its own constraints check (``signoff/scripts/handoff_timing.tcl``) took the spare flops'
tied clock pins for unclocked registers, as the flow's check had before it was given the same
allowance. cc5685d allows unclocked clock pins on ``spare_*`` cells alone there, and ``make
handoff`` in the same folder then passed::

   embedding_cache func SS          setup    21.033 /    20.951 (+0.082)   hold    20.083 /    20.083 (+0.000)
   embedding_cache func FF          setup   188.043 /   188.016 (+0.027)   hold     6.463 /     6.472 (-0.009)
   codebook_partition func FF       setup   272.657 /   272.624 (+0.033)   hold     5.312 /     5.312 (+0.000)
   12 passed, 0 failed

Every endpoint of each check, each path group's path, was within 1 ps (largest 0.112 ps). The
changed allowance was not shown failing on a netlist with an unclocked register that is not a
spare.

Figures against release 1.2
---------------------------

====================================== ================ ================
figure                                 release 1.2      release 1.3
====================================== ================ ================
partition setup at SS / hold at FF     +43.9 / +5.3 ps  +43.5 / +5.3 ps
top setup at SS / hold at FF           +21.0 / +6.5 ps  +21.0 / +6.5 ps
flat setup at SS / hold at FF          +16.2 / +5.3 ps  +16.2 / +5.3 ps
clock insertion at SS, skew (flat)     319.4-380.9,     319.4-380.9,
                                       61.5 ps          61.5 ps
power at TT, partition / block         28.30 / 138.48   28.30 / 138.48 mW
cell area, partition / top             3,192.4 /        3,255.3 /
                                       4,134.6 um2      4,211.8 um2
spare groups, partition / top          none             22 / 27
SLVT share, partition / top            11.4% / 10.0%    11.2% / 9.8%
drop, partition / top                  0.34% / 0.68%    0.34% / 0.68%
====================================== ================ ================

CI
--

``CI_THREADS=8 make ci`` in a clean checkout of cc5685d with an empty build folder and an empty
``HOME``, with no other run on the machine: 12 of 12 steps passed in 922 s, against the budget of
1,800 s. The package installation of ``.ci/run`` was not run or timed here.

============================ ======= ======
step                         time    result
============================ ======= ======
partition-bench              140 s   passed
top-bench                    289 s   passed
eco-sources                  1 s     passed
eco-bench                    301 s   passed
partition-synthesis          24 s    passed
partition-placement          9 s     passed
partition-equivalence        6 s     passed
partition-floorplan-targets  3 s     passed
partition-early              57 s    passed
top-synthesis                57 s    passed
top-early                    30 s    passed
model-tests                  4 s     passed
============================ ======= ======

Not run
-------

``make RELEASE=1.2 signoff`` and ``make RELEASE=1.1 signoff`` were not run end to end at this
commit; release 1.2's layouts were rebuilt and matched its checksums on the way to release 1.3.
