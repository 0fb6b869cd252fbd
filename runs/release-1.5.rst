Release 1.5: the release run
============================

Release 1.5 ships two parts of revision 3: the 1.1 GHz part, which is release 1.4 as released,
and the 1.2 GHz grade at 0.833 ns. The release run cloned the repository at 7de9626 into a new
folder with an empty build folder and ran the steps below, each part of a step side by side
(``make -j2``) with seven threads for each sign-off run. ``make signoff`` ran with
``SIGNOFF_FLAGS=--record``, which the grade's rules pass on, so that its configurations' rows of
``runs/signoff.csv`` come from this run (commit 74f6309 copies them in); release 1.4's rows were
compared, not written. Commits after 7de9626 change documents, that record and the hand-off list key (see below).

=============================================  ===============  ==========================================
step                                           time             result
=============================================  ===============  ==========================================
``make -j2 -k signoff``                        3,665 s          exit 0, SIGNOFF PASS on all four
``make -j2 -k release`` (``--release``)        3,270 s          exit 0, SIGNOFF PASS on all four
``make -j2 -k handoff``                        339 s, 321 s     exit 2, then exit 0 at 638870d; 24 of 24
``make regress`` (beside the hand-off)         1,722 s          exit 0, 5 of 5 steps
=============================================  ===============  ==========================================

``make signoff`` built release 1.4's part (both levels of release 1.1 from synthesis, release
1.2's ECO, the spares, the metal-only ECO), compared its DEF, netlist and chain report with
meco-01's (``eco/rev3/release.sha256``), and signed it off. Beside it, the grade's sub-make built
revision 3's sources with the grade's patch under ``build/g1200``, synthesized, placed and routed
both levels at 0.833 ns, signed off the partition and then the top, and ran flat timing and the
grade's own checks. The grade's final DEFs equal g1200-10's byte for byte. From its log::

   SIGNOFF PASS codebook_partition_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release 1.4: DEF, netlist and chain report of both levels equal meco-01's
   SIGNOFF PASS codebook_partition_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS embedding_cache_meco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS embedding_cache_1200: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=150.71 period_ns=0.833 setup_slack_ns=0.01908 hold_slack_ns=0.006261 ...
   flat func SS clk sinks 18703 insertion_ps 288.0 to 379.3 skew_ps 91.3 early_late_window_ps 127.0
   flat func SS setup_ps 96.1 hold_ps 14.0
   flat func FF setup_ps 225.2 hold_ps 5.1
   flat shift SS setup_ps 5306.8 hold_ps 14.0
   flat shift FF setup_ps 5588.3 hold_ps 5.1
   cells 23269: RVT 13999, LVT 6236, SLVT 3034 (13.0%), limit 28%
   cells 23120: RVT 17798, LVT 2714, SLVT 2608 (11.3%), limit 28%
   SCAN PASS, XCHECK PASS, GLITCH PASS (both levels, both parts)
   constraints register / spare / spare-clock: failed as expected; clean: passed (flow and read-back, both parts)
   spare_count: every group whole, idle spares tied and open and on no chain, used spares fully connected
   seed 1 to 4: PAIR PASS; gate_held_only, held_loads_mid_bag, bag_ready_arm_held killed; gate_ready_only passes

The grade's ``flat func`` lines above were timed with the 1.1 GHz part's constraints (0.909 ns),
which the flat timing script read by a fixed name; flat-1200 gives them at 0.833 ns. Release 1.4's
part gave its release-1.4 figures again (flat +15.6 ps setup and +5.3 ps hold, skew 61.5 ps). The grade's top was judged with ``[frozen]`` keeping ports, pins, pin order and outline
against release 1.4's top DEF, and passed.

``make release``::

   SIGNOFF PASS codebook_partition_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS codebook_partition_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS embedding_cache_meco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS embedding_cache_1200: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` built the hand-off sets of both parts: release 1.4's under ``build/handoff`` and
the grade's under ``build/g1200/handoff``. The first run stopped on the grade's file list, after
every read-back had passed: the list looked up the grade's top DEF by a key
(``embedding_cache/6_final.def``) that also matched release 1.4's top DEF, which the grade's
sign-off report records as its ``[frozen]`` start. The key now keeps the grade's folder
(``g1200/embedding_cache/6_final.def``, commit 638870d, a make-file change), and ``make -j2
handoff`` ran again in the same clone at 638870d: both lists written (26 files each), and each
part's 12 sets (two modes, three corners, two levels) read back with every endpoint of
sign-off's lists within 1 ps, the largest difference 0.112 ps (release 1.4's partition, shift
TT) and, in the grade, 0.084 ps in the partition and 0.032 ps in the top. The commit changes no
input of any layout or sign-off run.

``make regress`` ran the released revisions' benches, coverage and mutant draws, and revision 3's
hand-made mutants::

   regress-partition passed (172 s)     SIGNOFF PARTIAL codebook_partition: 5 passed (lock, design, bench, coverage, mutants)
   regress-top passed (383 s)           SIGNOFF PARTIAL embedding_cache: 5 passed
   regress-eco passed (405 s)           SIGNOFF PARTIAL embedding_cache_eco: 5 passed
   regress-rev3 passed (603 s)          SIGNOFF PARTIAL embedding_cache_meco: 5 passed
   regress-rev3-mutants passed (159 s)  rev3-mutants: 12 mutants, 0 survived
   regress: 5 passed, 0 failed

``--only`` ends in SIGNOFF PARTIAL when every check that it ran passed; the regression takes
that with exit 0 as a pass.

Not run at this commit: ``make RELEASE=1.4 signoff`` to ``RELEASE=1.1`` end to end (release 1.4's
part is what ``signoff-1100`` runs, and release 1.3's layouts were rebuilt on the way and matched
their checksums). CI was timed alone afterwards on 638870d (see the README).
