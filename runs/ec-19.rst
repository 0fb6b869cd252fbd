ec-19: trial 8: the top's setup margin before routing at 5 ps
=============================================================

A trial layout of release 1.1's work, to the end of the flow (GDS); the figures are the flow's
own, from its final extraction (SS setup, FF hold, cell area with taps), not sign-off's. It is built on the partition cp-10.

What changed
------------

The top repairs setup to 5 ps after the tree and on global routes (commit a96c576).

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells in the flow (um2, taps included)
     - hold buffers: tree / global route / ECO
   * - top
     - +18.0
     - +6.1
     - 4,336
     - 377 / 39 / 212

Release 1.0 in the same terms (its rebuild): partition +17.0 / +12.0 ps, 3,195 um2, 243 / 316 / 0
hold buffers; top +59.6 / +11.0 ps, 4,522 um2, 731 / 775 / 1,137.

What was read
-------------

* The tree stage ended at -2.3 ps on scan_out[5] (a partition's scan_out through the column to
  the port), and on global routes the setup repair still resized 2,319 cells, 1,925 of them up:
  the tool sizes every cell together for slack and area when any end misses. Cells stayed at
  4,336 um2.

Sign-off's power by part was not measured for this trial: no sign-off run.
