cp-08: trial 5: pool_ready as a late choice in the RTL; setup repaired to 10 ps
===============================================================================

A trial layout of release 1.1's work, to the end of the flow (GDS), with no sign-off run; the
figures are the flow's own, from its final extraction (SS setup, FF hold, cell area with taps),
not sign-off's. The top of the same trial is ec-16.

What changed
------------

``pool_gather`` writes start and the pooled output's load as pool_ready's choice between two
terms of registers alone (commit bdd6ee6); the synthesis allowance was taken out again. Setup
repaired to 10 ps before routing (the correlation of runs/hold-1.0.rst puts that near 17 to
18 ps extracted) and to 15 ps in the ECO stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells in the flow (um2, taps included)
     - hold buffers: tree / global route / ECO
   * - partition
     - +31.3
     - +6.1
     - 3,257
     - 590 / 34 / 36

Release 1.0 in the same terms (its rebuild): partition +17.0 / +12.0 ps, 3,195 um2, 243 / 316 / 0
hold buffers; top +59.6 / +11.0 ps, 4,522 um2, 731 / 775 / 1,137.

What was read
-------------

* The gate enable's path now meets at the tree (+27.7 ps, from -38.4 in trial 2).
* On global routes the tool's setup repair still resized 2,708 cells, 2,081 of them up, with the
  worst slack at 27.7 ps against a margin of 10, which kept the top's cells at 4,392 um2.
* A whole sign-off run of this partition was made and its results lost: a later ``--only`` run
  emptied its folder. Its verdict line read FAIL on goals (4 of 5 items passed) and record (the
  figures of release 1.0); which goal failed was not read.

Sign-off's power by part was not measured for this trial: no sign-off run.
