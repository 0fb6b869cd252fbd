release-1.0: the release run from a clean checkout
==================================================

A fresh clone of commit ae073e2, with an empty build folder and nothing beside it, ran on
2026-12-23, 15 cores:

.. list-table::
   :header-rows: 1

   * - step
     - started
     - ended
     - result
   * - ``make signoff SIGNOFF_JOBS=10`` (synthesis, both layouts through the ECO stage to GDS,
       views, sign-off of both levels, flat timing, own checks)
     - 09:15
     - 09:59
     - SIGNOFF PASS on both levels, flat timing and own checks pass
   * - ``signoff run signoff/codebook_partition.toml --release -j 4`` (beside the top's sign-off)
     - 09:33
     - 09:58
     - SIGNOFF PASS
   * - ``signoff run signoff/embedding_cache.toml --release -j 10``
     - 09:59
     - 10:21
     - SIGNOFF PASS
   * - ``make handoff`` at ae073e2
     - 10:21
     - 10:23
     - failed its read-back at the top's SS (below)
   * - ``make handoff`` with commit b79a666's two hand-off scripts
     - 12:42
     - 12:43
     - 12 of 12 within 1 ps; file list written

Verdict lines::

   SIGNOFF PASS codebook_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS embedding_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   release codebook_partition: SIGNOFF PASS codebook_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release embedding_cache:    SIGNOFF PASS embedding_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   figures (release, top): setup_slack_ns=0.063257 hold_slack_ns=0.010305 power_mw=328.87
      cell_area_um2=4373.9 synth_cells=15705 die_area_um2=96008 bench_rows_per_kcycle=498
      bench_hit_latency_cycles=8
   figures (release, partition): setup_slack_ns=0.024512 hold_slack_ns=0.011511 power_mw=73.094
      cell_area_um2=3156.3 synth_cells=21227 die_area_um2=17356

   flat func SS clk sinks 18687 insertion_ps 326.5 to 369.5 skew_ps 43.0 early_late_window_ps 89.7
   flat func SS setup_ps 23.6 hold_ps 25.5
   flat func FF setup_ps 203.2 hold_ps 10.3
   cells 23094: RVT 16319, LVT 4882, SLVT 1893 (8.2%), limit 28%
   cells 23008: RVT 19257, LVT 1699, SLVT 2052 (8.9%), limit 28%
   XCHECK PASS

Every figure equals the README's, which come from cp-04 and ec-12. The clone's synthesis netlists
and the DEF and netlist of every stage of both levels were the same, line for line without the
tool's header lines, as those of cp-04 and ec-12, so the rule-deck samples of
runs/drc-samples.rst were drawn on this layout. ``faults`` is not applicable: the project lists
no fault of its own.

The first ``make handoff`` failed its read-back at the top's SS (func setup 60.863 against
63.257 ps, shift 5540.647 against 5538.175 ps): the router's session chose another reference
register near the mean clock arrival than sign-off had, 2.4 ps later. Commit b79a666 takes the
reference pins from sign-off's effective constraints. Its two hand-off scripts were copied into
the clone, ``make`` rebuilt nothing (the final databases kept their 09:17 and 09:34 times) and
the check passed::

   embedding_cache func SS          setup    63.214 /    63.257 (-0.043)   hold    28.778 /    28.794 (-0.016)   ok
   codebook_partition func SS       setup    23.604 /    24.512 (-0.908)   hold    25.529 /    25.561 (-0.032)   ok
   12 passed, 0 failed

The file list therefore says "with changes to tracked files" against ae073e2. Between ae073e2
and b79a666 only the hand-off scripts, the mutant-proof scripts and targets (tests/, tools/,
mk/mutants.mk) and run records changed, none of which synthesis, the layout flow or sign-off
reads, so release 1.0 is commit b79a666. The partition's read-back setup at SS is 0.91 ps from sign-off's, near the 1 ps bound.
