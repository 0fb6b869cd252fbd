Release 1.1: the release runs
=============================

Release 1.1 gates each SRAM's clock (RTL frozen at bdd6ee6) and recovers the top's hold padding
(run record hold-1.0). Its layouts are cp-11 (partition) and ec-28 (top), from commit 4fd0abf on.
Each release run below cloned the repository into a new folder, with an empty build folder, and
ran the steps in order on 8 threads.

Run A: commit 0a05f13
---------------------

======================================  ==========  ======================================
step                                    time        result
======================================  ==========  ======================================
``make signoff``                        3,350 s     exit 0
``make release`` (``--release``, both)  2,269 s     exit 0
``make handoff``                        66 s        exit 2, read-back 0 of 12 (see below)
======================================  ==========  ======================================

``make signoff`` (synthesis, both layouts, the sign-off command on each, flat timing, own
checks)::

   SIGNOFF PASS codebook_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS embedding_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat func SS clk sinks 18687 insertion_ps 319.4 to 380.9 skew_ps 61.5 early_late_window_ps 107.1
   flat func SS setup_ps 16.4 hold_ps 18.7
   flat func FF setup_ps 185.1 hold_ps 5.3
   flat shift SS setup_ps 5161.2 hold_ps 18.7
   flat shift FF setup_ps 5519.8 hold_ps 5.3
   cells 23530: RVT 14974, LVT 5875, SLVT 2681 (11.4%), limit 28%
   cells 21754: RVT 17496, LVT 2071, SLVT 2187 (10.1%), limit 28%
   SCAN PASS   (partition: 2 chains; top: 9 chains, 160 bits checked each)
   XCHECK PASS (control outputs judged on 455 clk edges and 80 cfg_clk edges)

``make release``::

   SIGNOFF PASS codebook_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS embedding_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both runs equal cp-11's and ec-28's, which runs/signoff.csv holds (the record
check passed, 16 and 17 items).

The hand-off read-back
----------------------

At 0a05f13 the read-back ran in the place-and-route tool's timer and failed all 12 mode and
corner sets: worst slacks agreed within 1 ps but for one (top, shift FF, -1.79 ps), and register
to register setup differed from sign-off by up to 11.8 ps among the 100 worst endpoints (hold
within 0.33 ps). Two changes followed, neither of them read by any layout or sign-off step:

* 4c7d2dd and 34d7d10: the read-back runs in sign-off's timer (``SIGNOFF_TIMER``, tools/README.rst).
  It then read the func sets within 0.11 ps, and failed the six shift sets, where the kit's
  conditional clock-gate arcs left the gated registers unclocked.
* 7170651: the sequential Liberty is read from a run-time copy without the conditions of the
  gates' timing arcs, as sign-off times them.

In run A's folder, moved to 7170651 (make's content stamps rebuilt nothing), ``make handoff`` took
284 s and passed::

   embedding_cache func SS   setup 19.529 / 19.424 (+0.105)  hold 20.249 / 20.249  100 worst: 0.106 and 0.072 ps   ok
   embedding_cache func FF   setup 188.997 / 188.991          hold 6.582 / 6.582    100 worst: 0.007 and 0.002 ps   ok
   embedding_cache shift SS  setup 5501.301 / 5501.195        hold 20.249 / 20.249  100 worst: 0.106 and 0.072 ps   ok
   codebook_partition shift TT setup 5650.819 / 5650.929      hold 10.702 / 10.702  100 worst: 0.111 and 0.047 ps   ok
   12 passed, 0 failed

The comparison was then seen to fail on wrong hand-off constraints, each edited by hand in
``embedding_cache_func_FF.sdc`` and restored afterwards (the check passed again, 12 of 12):

* ``scan_in[6]`` with its ``-min`` input delay 3 ps late: the worst slacks agreed, and the
  endpoint comparison failed (``hold 100 worst: largest difference 3.002, 1 outside``).
* the 15 ``lookup_bag`` inputs 10 ps early: the worst hold read 1.361 against 6.582 ps, FAIL.
* the 15 ``lookup_bag`` inputs 3 ps early: not detected. Their endpoints (+11 ps and more) are
  not among sign-off's 100 worst, and the worst slack did not move. Compared over every endpoint
  instead, the partition's sets agreed within 0.11 ps, but the top's setup lists differed at 37
  to 75 endpoints by up to 4 ns, endpoints far from the worst whose cause was not read. The check
  stays at the 100 worst; this is listed in the README.

Run B: commit 34d7d10
---------------------

The same steps from a clean checkout of 34d7d10, which runs flat timing and the read-back through
``SIGNOFF_TIMER``. The folder was moved to 7170651 while ``make release`` ran (that commit changes
only ``signoff/scripts/handoff_timing.tcl``, which make reads first in ``make handoff``).

======================================  ==========  ======================================
step                                    time        result
======================================  ==========  ======================================
``make signoff``                        2,592 s     exit 0
``make release`` (``--release``, both)  1,677 s     exit 0
``make handoff`` (at 7170651)           276 s       exit 0, read-back 12 of 12
======================================  ==========  ======================================

::

   SIGNOFF PASS codebook_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS embedding_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat func SS setup_ps 16.4 hold_ps 18.7
   SCAN PASS, SCAN PASS, XCHECK PASS; SLVT 11.4% and 10.1%
   (make release) SIGNOFF PASS codebook_partition: 29 passed
   (make release) SIGNOFF PASS embedding_cache: 30 passed
   handoff list: 26 files, commit 717065199259
   12 passed, 0 failed

Its figures equal run A's and the recorded table.

Against release 1.0
-------------------

================================  ==================  ==================  ==================
figure                            release 1.0         release 1.1         goal of 1.1
================================  ==================  ==================  ==================
partition power (mW)              73.1                28.3                32 or less
block power (mW)                  328.9               138.4               160 or less
partition cell area (um2)         3,156.3             3,192.4             3,220 or less
top cell area (um2)               4,373.9             4,115.6             4,150 or less
setup at SS: partition, top (ps)  +24.5, +63.3        +43.9, +19.4        +15 or more
hold at FF: partition, top (ps)   +11.5, +10.3        +5.3, +6.6          +5 or more
flat setup, hold (ps)             +23.6, +10.3        +16.4, +5.3         +15, +5
flat insertion, skew at SS (ps)   369.5, 43.0         380.9, 61.5         600, 100
top hold buffers                  2,643               1,183
rate, latency                     0.498, 8 cycles     0.498, 8 cycles     0.45, 9
================================  ==================  ==================  ==================

Release 1.0's flat figures came from the place-and-route tool's timer, release 1.1's from
sign-off's (ec-28 gives both readings of release 1.1's outputs).
