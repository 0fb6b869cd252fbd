ec-11: the top fed at the bumps, signed off
===========================================

Changes over ec-10, both in the grid:

* Over each partition a pair of M7 straps (0.544 um, 96 nm apart) every 2.5 um, one pair either
  side of the partition's centre line (VSS 92.936 to 93.480 um and VDD 93.576 to 94.120 um in the
  west pair, 354.566 to 355.110 and 355.206 to 355.750 in the east pair), connected to the
  partition's M6 pins and to M8. The column keeps its M7 straps every 10 um.
* M8 and M9 straps 1.6 um wide at a 5.2 um pitch instead of 10 um.

Sign-off now feeds the supply at the bumps (signoff/scripts/bump_sources.py): VDD bumps at
(25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um, 16 um pads, eight points 2 um apart
on each M9 strap of the net under a pad; 992 VDD and 864 VSS points.

``make ir-estimate`` was run on each grid before sign-off, fed at the same points. On ec-10's
layout fed over every M9 strap it read 3.01% VDD and 2.58% VSS, where sign-off read 2.69% and
2.05%; the place-and-route tool's own solver read 0.33%, because it spreads a block's current over
its pins. On the new grid, placed, it read 1.83% VDD with four points a pad and 1.76% with eight.

Flow figures (placement with ideal clocks, tree step, routing, final): setup -46.9, -7.6, +17.2
and +17.2 ps, hold +3.0 ps, no router violation, column utilisation 54.7% at the floorplan and
57.6% at the end. Flow runs at 8 threads; floorplan to GDS in about five minutes.

Whole sign-off run (ec-11)
--------------------------

``signoff run signoff/embedding_cache.toml -j 10 --record`` on commit 0c426d6's layout::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.75%, 12.2 mV; VSS 1.04%, 7.3 mV)
   PASS  drc          3 of 3 items passed   (the deck ran on 198 of the die's 990 windows)
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.027123 hold_slack_ns=0.002799 power_mw=328.78 cell_area_um2=4063.2
            wire_length_um=4.6538e+05 synth_cells=15688
   SIGNOFF PASS embedding_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The rule deck runs on a sample of the die. ``signoff run ... --only drc --seed 2`` drew another
198 of the 990 windows on the same layout and passed (3 of 3 items).

Flat timing
-----------

``make flat-timing`` on the sign-off outputs of cp-03 and ec-11::

   flat func SS clk sinks 18687 insertion_ps 339.5 to 403.3 skew_ps 63.8 early_late_window_ps 110.3
   flat func SS setup_ps 3.7 hold_ps 18.4
   flat func FF clk sinks 18687 insertion_ps 193.7 to 238.1 skew_ps 44.4 early_late_window_ps 68.0
   flat func FF setup_ps 176.0 hold_ps 2.8
   flat shift SS setup_ps 5514.0 hold_ps 18.4
   flat shift FF setup_ps 5710.9 hold_ps 2.8

Setup across the hierarchy is met by 3.7 ps at SS and hold by 2.8 ps at FF. The worst setup
path is the ``miss_ready`` input into ``u_miss_merge.requests_out[4]``: its 500 ps input budget
counts from the clock's mean arrival, and over both levels that mean falls on a partition flop
(375.6 ps) instead of a column flop, since the partitions now sit later than the column. The
worst hold path is the ``cfg_addr[0]`` input at FF, as in the top alone.

Skew (spread of late arrivals over all 18,687 flop and macro clock pins) is 63.8 ps. The window
from the earliest early arrival to the latest late one is 110.3 ps; most of the 46.5 ps between
the two is the 5% early and 5% late derate on the earliest sinks' whole insertion (about 34 ps
on 340 ps), which the timing checks remove on the shared part of the tree.

The flat script was seen to fail on ec-08's layout (setup -70.3 ps) and on ec-11's with
``FLAT_SKEW_LIMIT=50 FLAT_INSERTION_LIMIT=400``::

   Error: flat_timing.tcl, 114 flat timing misses in func at SS: insertion up to 403.3 ps (limit 400.0); skew 63.8 ps (limit 50.0)

Rebuild from a clean checkout
-----------------------------

A fresh clone at commit 81ec79b, with no other folder beside it and an empty build folder, ran
``make gds-embedding_cache`` in about nine minutes (synthesis of both levels, the partition's
layout and views, the top's layout and GDS). Its synthesis netlists, the DEF of every stage of
both levels and both final netlists were the same, line for line without the tool's header lines,
as those of cp-03 and ec-11.

In the same clone, brought to commit 5f29bf7, ``make signoff SIGNOFF_JOBS=10`` rebuilt nothing
and gave ``SIGNOFF PASS codebook_partition: 27 passed`` and ``SIGNOFF PASS embedding_cache: 29
passed`` (the record check now comparing with runs/signoff.csv), and flat timing passed in both
modes at both corners with the figures above. It then stopped in the project's own checks: the
unknown-output check's prerequisite was empty on a clean checkout (mk/checks.mk read before
mk/sim.mk). With that mended, ``make own-checks`` in the clone passed: SLVT 8.2% and 9.1%, scan
shift through every chain of both levels, and no unknown control output after reset.
