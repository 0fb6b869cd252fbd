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
``make release`` (``--release``, both)  RELEASE_TIME     RELEASE_RESULT
``make handoff``                        HANDOFF_TIME     HANDOFF_RESULT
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
   RELEASE_TOP_LINE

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

HANDOFF_TEXT

CI
--

``bash .ci/run`` ran by hand at 7d96b87 in a clean clone with an empty HOME, beside the release
run, at four threads (``CI_THREADS=4``): 12 steps passed, 0 failed, in 1,645 s. The revision's
bench step (``eco-bench``, with mutants and coverage) took 567 s of it. CI_EIGHT
