Rule-deck samples of the final layouts
======================================

The sign-off command runs the rule deck on a sample of each die's windows: 40 of the partition's
198 and 198 of the top's 990. Another seed draws another sample, and some windows come up in
several. On the final layouts of cp-04 and ec-12, whose DEF and netlists a clean rebuild of the
release commit reproduced line for line, we ran the deck with further seeds::

   make drc-sample DRC_LEVEL=codebook_partition DRC_SEED=N SIGNOFF_JOBS=3    (N = 2 to 5)
   signoff run signoff/embedding_cache.toml --only drc --seed N -j 4 --out build/drc/embedding_cache.seedN    (N = 2 to 4)

and counted the distinct windows with ``signoff/scripts/drc_windows.py``, which tells windows
apart by the median centre of their shapes:

.. list-table::
   :header-rows: 1

   * - level
     - sample
     - windows
     - not drawn before
     - result
   * - partition
     - release run (default seed)
     - 40
     - 40
     - pass, 0 violations
   * - partition
     - seed 2
     - 40
     - 24
     - pass, 0 violations
   * - partition
     - seed 3
     - 40
     - 13
     - pass, 0 violations
   * - partition
     - seed 4
     - 40
     - 12
     - pass, 0 violations
   * - partition
     - seed 5
     - 40
     - 7
     - pass, 0 violations
   * - top
     - release run (default seed)
     - 198
     - 198
     - pass, 0 violations
   * - top
     - seed 2
     - 198
     - 88
     - pass, 0 violations
   * - top
     - seed 3
     - 198
     - 72
     - pass, 0 violations
   * - top
     - seed 4
     - 198
     - 59
     - pass, 0 violations

Distinct windows checked, all clean:

* partition: 96 of 198 (48.5%);
* top: 417 of 990 (42.1%).

The other windows of each die were not checked. Each further seed adds fewer new windows, since
the draw returns to windows it has drawn before. A top sample takes 42 to 46 minutes at four
jobs. The fakeram macros are black boxes with no layout, so the deck sees only their LEF pins,
and the markers of the 14 rules that stock blocks break too are not judged.

Release 1.2
-----------

Release 1.2's layouts are cp-11 (the partition, also release 1.1's) and eco-01 (the top after the
ECO), whose DEF and netlist the clean-checkout release run reproduced byte for byte. On them we
ran the deck with further seeds, three jobs each::

   signoff run signoff/codebook_partition.toml --only drc --seed N -j 3 --out build/drc/codebook_partition.seedN      (N = 2 to 5)
   signoff run signoff/embedding_cache_eco.toml --only drc --seed N -j 3 --out build/drc/embedding_cache_eco.seedN   (N = 2 to 4)

.. list-table::
   :header-rows: 1

   * - level
     - sample
     - windows
     - not drawn before
     - time
     - result
   * - partition
     - sign-off run (default seed)
     - 40
     - 40
     -
     - pass, 0 violations
   * - partition
     - seed 2
     - 40
     - 24
     - 635 s
     - pass, 0 violations
   * - partition
     - seed 3
     - 40
     - 11
     - 596 s
     - pass, 0 violations
   * - partition
     - seed 4
     - 40
     - 12
     - 497 s
     - pass, 0 violations
   * - partition
     - seed 5
     - 40
     - 10
     - 562 s
     - pass, 0 violations
   * - top (ECO)
     - sign-off run (default seed)
     - 198
     - 198
     -
     - pass, 0 violations
   * - top (ECO)
     - seed 2
     - 198
     - 88
     - 2,202 s
     - pass, 0 violations
   * - top (ECO)
     - seed 3
     - 198
     - 71
     - 2,160 s
     - pass, 0 violations
   * - top (ECO)
     - seed 4
     - 198
     - 64
     - 1,957 s
     - pass, 0 violations

Distinct windows checked at release 1.2, all clean: partition 97 of 198 (49.0%), top 421 of 990
(42.5%). As before, the other windows were not checked, the fakeram macros are black boxes to the
deck, and the markers of the 14 rules that stock blocks break too (338,616 to 348,681 a top
sample) are not judged.
