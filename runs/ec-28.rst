ec-28: release 1.1's top
========================

ec-27 with the ECO stage's setup margin at 18 ps (the goal, the 1.4 ps by which flat timing read
the tightest inputs below the top's sign-off, and the repair's stopping short). Commit 4fd0abf,
on the partition cp-11 (its layout rebuilt unchanged and signed off again in this session, SIGNOFF
PASS with cp-11's figures). Flow: ECO stage setup +18.2 ps, hold +7.8 ps, 4,264 um2 of cells with
taps; hold buffers 533 at the tree, 148 on global routes and 502 in the ECO stage (1,183 against
release 1.0's 2,643).

Whole sign-off run (``signoff run signoff/embedding_cache.toml --record -j 8``, 19 minutes,
started after the partition's run had ended)::

   PASS  slack        36 of 36 items passed, 207 s
   PASS  clocks       16 of 16 items passed, 332 s
   PASS  routing      6 of 6 items passed, 361 s
   PASS  power        4 of 4 items passed, 431 s
   PASS  drc          3 of 3 items passed, 1130 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row embedding_cache:levels: remove the row
   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/hold_slack_ns: nothing fails under the pending row embedding_cache:goals:hold_slack_ns: remove the row
   SIGNOFF FAIL embedding_cache (not signed off): 27 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=4115.6 power_mw=138.42 setup_slack_ns=0.019424 hold_slack_ns=0.006582

Every check and goal passed. The two failures were the pending rows of ec-22's misses, which now
fail nothing; they were removed (commit fd9e895), and the release run from a clean checkout gives
the verdict without them (runs/release-1.1.rst). The levels check found the partition's run, which
had ended before this one started. IR drop 0.68% (4.8 mV) with the partitions' current, clock
skew 35.4 ps and clock slew 31.0 ps at TT, router violations 0, judged deck markers 0.

Power by part::

   ============================================  ========  =========  =======  ======
   part                                          internal  switching  leakage  total
   ============================================  ========  =========  =======  ======
   clock                                         0.66      1.09       0.00     1.75
   sequential                                    3.24      0.19       0.00     3.43
   combinational                                 0.86      2.25       0.03     3.14
   macro                                         3.70      0.04       0.64     4.38
   all instances                                 8.46      3.57       0.68     12.71
   beyond the instances (allowance, partitions)                                125.71
   power_mw                                                                    138.42
   ============================================  ========  =========  =======  ======

Flat timing over cp-11 and ec-28 (``make flat-timing``, in sign-off's timer since commit
0a05f13, with shift mode timing the gated registers)::

   flat func SS clk sinks 18687 insertion_ps 319.4 to 380.9 skew_ps 61.5 early_late_window_ps 107.1
   flat func SS setup_ps 16.4 hold_ps 18.7
   flat func FF setup_ps 185.1 hold_ps 5.3
   flat shift SS setup_ps 5161.2 hold_ps 18.7
   flat shift FF setup_ps 5519.8 hold_ps 5.3

Read by the place-and-route tool's timer, as flat timing ran before, the same netlists gave
setup -12.7 ps at SS on ``pool_data[159]``: that timer counts an output's ``-max`` budget
from the reference register's early arrival (303.1 ps) with 10.5 ps of common-path credit, where
sign-off's timer takes its late arrival (353.4 ps). This stricter reading is listed in the README.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (ec-12)
     - ec-22
     - ec-28
     - release 1.1 goal
   * - power, whole block (mW)
     - 328.9
     - 138.4 (power check alone)
     - 138.42
     - 160 or less
   * - cell area (um2)
     - 4,373.9
     - 4,116.6
     - 4,115.6
     - 4,150 or less
   * - setup WNS at SS (ps)
     - +63.3
     - +15.2
     - +19.4
     - +15 or more
   * - hold WNS at FF (ps)
     - +10.3
     - +0.6
     - +6.6
     - +5 or more
   * - flat setup / hold (ps)
     - +23.6 / +10.3
     - -3.1 / +5.4
     - +16.4 / +5.3
     - +15 / +5
   * - flat insertion / skew at SS (ps)
     - 369.5 / 43.0
     - 395.3 / 65.5
     - 380.9 / 61.5
     - 600 / 100

The flat figures of ec-12 and ec-22 came from the place-and-route tool's timer.
