Release 1.2: the release run
============================

Release 1.2 is revision 2 (``MISS_LEVEL`` and ``ID`` 0x454D4302) taken into release 1.1's routed
top by the functional ECO of run eco-01. The partition is cp-11, the same as in release 1.1. The
release run cloned the repository at 7d96b87 into a new folder with an empty build folder, and
ran the steps in order on 8 threads.

======================================  ==========  ======================================
step                                    time        result
======================================  ==========  ======================================
``make signoff``                        3,087 s     exit 0
``make release`` (``--release``, both)  1,879 s     exit 0
``make handoff`` at 7d96b87             20 s        exit 2, file list refused (see below)
``make handoff`` at fd7e6bc             307 s       exit 0, read-back 12 of 12
======================================  ==========  ======================================

``make signoff`` built the partition and release 1.1's top, checked the start against
``eco/start.sha256``, ran the ECO and its views, and then signed off the partition and the
ECO's top, timed both levels flat and ran the own checks::

   SIGNOFF PASS codebook_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco: 152 cone cells and 15 registers added, 25 register inputs reconnected
   eco: 51 dead cells removed
   eco: chain 0 from scan_in[0] now has 871 flops
   eco: 0 start cells moved
   SIGNOFF PASS embedding_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat func SS clk sinks 18702 insertion_ps 319.4 to 380.9 skew_ps 61.5 early_late_window_ps 107.1
   flat func SS setup_ps 16.2 hold_ps 18.7
   flat func FF setup_ps 185.5 hold_ps 5.3
   flat shift SS setup_ps 5160.8 hold_ps 18.7
   flat shift FF setup_ps 5519.4 hold_ps 5.3
   cells 23530: RVT 14974, LVT 5875, SLVT 2681 (11.4%), limit 28%
   cells 21918: RVT 17620, LVT 2097, SLVT 2201 (10.0%), limit 28%
   SCAN PASS   (partition: 2 chains; top: 9 chains, chain 0 at 2,342 stages)
   XCHECK PASS (patched RTL, revision 2's ID)
   frozen except: signoff/embedding_cache_eco.toml lists the ECO's 51 removed cells and 15 new flops

The ECO's top was judged against runs/signoff.csv here (record passed, since eco-01 wrote the
ECO's row), and its ``[frozen]`` check passed with 215 cells added, 51 removed, 0 resized, 0
moved and 568 nets rerouted. The ECO's DEF and netlist equal eco-01's byte for byte, so the
further rule-deck seeds run on eco-01's layout (runs/drc-samples.rst) are of this layout too.

``make release``::

   SIGNOFF PASS codebook_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS embedding_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures against release 1.1
---------------------------

====================================== ================ ================
figure                                 release 1.1      release 1.2
====================================== ================ ================
partition setup / hold                 +43.9 / +5.3 ps  +43.9 / +5.3 ps
top setup at SS                        +19.4 ps         +21.0 ps
top hold at FF                         +6.6 ps          +6.5 ps
flat setup at SS / hold at FF          +16.4 / +5.3 ps  +16.2 / +5.3 ps
clock sinks, insertion at SS, skew     18,687,          18,702,
                                       319.4-380.9,     319.4-380.9,
                                       61.5 ps          61.5 ps
block power at TT                      138.4 mW         138.5 mW
top cell area                          4,115.6 um2      4,134.6 um2
top synthesis cells                    15,565           15,590
top SLVT share                         10.1%            10.0%
top drop, VDD                          0.68%            0.68%
====================================== ================ ================

The hand-off read-back
----------------------

At 7d96b87 ``make handoff`` stopped at the file list::

   handoff list:
     build/eco/embedding_cache/6_final.def is not the build/embedding_cache/6_final.def that build/signoff/embedding_cache_eco/report.json records

The list named each level's files by their last two folders, and the ECO's sign-off report also
records its ``[frozen]`` start, release 1.1's DEF, under the same last folders. fd7e6bc names a
level's files from its folder below the build folder (``eco/embedding_cache``). It changes only
``mk/handoff.mk`` and documents against 7d96b87. The release folder was moved to fd7e6bc and
``make handoff`` run again; it redid only the hand-off steps::

   handoff list: 26 files, commit fd7e6bcc6951
   embedding_cache func SS   setup 21.033 / 20.951 (+0.082)  hold 20.248 / 20.248 (+0.000)  setup 15394 endpoints, 15494 paths: largest difference 0.083
   embedding_cache func FF   setup 188.030 / 187.999 (+0.031)  hold 6.450 / 6.455 (-0.005)  setup 15394 endpoints, 15494 paths: largest difference 0.032
   codebook_partition func TT setup 196.218 / 196.328 (-0.110)  hold 10.702 / 10.702 (+0.000)  setup 7357 endpoints, 7357 paths: largest difference 0.111
   12 passed, 0 failed

Every endpoint of every mode and corner of both levels agrees with sign-off within 0.12 ps, one
path for each path group that reaches it (runs/readback-1.2.rst gives the comparison). With the
15 ``lookup_bag`` ``-min`` delays of ``embedding_cache_func_FF.sdc`` moved 3 ps early by hand, the
check failed (exit 2, 336 s) while the worst slacks still agreed::

   embedding_cache func FF   ... hold 15391 endpoints, 15391 paths: largest difference 3.006, 15 outside

The file was then restored byte for byte, and ``make handoff-check`` passed again, 12 of 12
in 310 s.

CI
--

``bash .ci/run`` ran by hand at 7d96b87 in a clean clone with an empty HOME, beside the release
run, at four threads (``CI_THREADS=4``): 12 steps passed, 0 failed, in 1,645 s. The revision's
bench step (``eco-bench``, with mutants and coverage) took 567 s of it. At 122c6f7 it ran again at CI's own eight threads, beside the second
release run: 12 of 12 passed in 1,186 s, of which ``eco-bench`` took 402 s, ``top-bench`` 347 s
and ``partition-bench`` 170 s. That is 14 s inside the 20 minutes that CI allows.

Run B: commit 122c6f7
---------------------

A second clean checkout, at 122c6f7, which holds the hand-off list's fix, ran the same steps on 8
threads beside the CI run above:

======================================  ==========  ======================================
step                                    time        result
======================================  ==========  ======================================
``make signoff``                        2,753 s     exit 0
``make release`` (``--release``, both)  1,555 s     exit 0
``make handoff``                        250 s       exit 0, read-back 12 of 12
======================================  ==========  ======================================

::

   SIGNOFF PASS codebook_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS embedding_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat func SS setup_ps 16.2 hold_ps 18.7
   flat func FF setup_ps 185.5 hold_ps 5.3
   SCAN PASS, SCAN PASS, XCHECK PASS; frozen except lists the ECO's 51 removed cells and 15 new flops
   (--release) SIGNOFF PASS codebook_partition and embedding_cache_eco, as above
   handoff list: 26 files, commit 122c6f7957e2
   12 passed, 0 failed

The ECO's DEF equals run A's and eco-01's byte for byte.
