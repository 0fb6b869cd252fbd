g1200-08: first sign-off runs
=============================

g1200-07 rebuilt from the clock tree with the feed nets renamed (commit acc8c29), and signed off
level by level. Three runs stopped on the configuration or the layout, not on timing:

- The partition's first run failed ``sdc``: the new scan-output budget (60% outside) had no
  mode, so it applied in shift as well, where the constraints keep 40% of the 10 ns period. The
  entry now names ``func`` alone.
- The partition's second run would have failed ``record``, since ``runs/signoff.csv`` had no
  row for the grade's configurations; it was stopped, and the grade's configurations were run
  once with ``--record`` (``SIGNOFF_FLAGS=--record``).
- The third partition run passed every check, SIGNOFF PASS, with its figures recorded
  (the table below). The top's run failed ``frozen`` on ``pins`` and ``pin_order``: 550 of the
  596 signal pins had moved against release 1.4's top, since the pin placer places by the
  grade's own cells. The top's other checks had passed when the run was stopped (slack 36 of 36,
  equiv, lvs, rtl, crossings). The grade's top now takes every signal pin's layer and box from a
  list written from release 1.4's DEF (``flow/scripts/pin_list.py``, seen to stop on a pin with
  two shapes), and the top was rebuilt from its floorplan (g1200-09).

Partition sign-off (``signoff run signoff/codebook_partition_1200.toml --record -j 6``,
1,267 s on a shared machine)::

   PASS  slack        36 of 36 items passed, 456 s
   PASS  bench        15 of 15 items passed, 717 s
   PASS  coverage     3 of 3 items passed, 721 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  power        3 of 3 items passed, 1222 s
   PASS  mutants      2 of 2 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS codebook_partition_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==================  ==================
figure                         grade goal          partition
=============================  ==================  ==================
setup at SS                    at least +5 ps      +37.5 ps
hold at FF                     at least +5 ps      +5.1 ps
power at TT                    at most 32.5 mW     30.77 mW
cell area                      (no goal)           3,182.2 um2
die                            17,440 um2          17,402 um2
rate, hit latency              450, 9              498, 8
=============================  ==================  ==================
