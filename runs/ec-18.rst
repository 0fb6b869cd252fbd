ec-18: trial 7: the top on the 52.2% partition
==============================================

A trial layout of release 1.1's work, to the end of the flow (GDS); the figures are the flow's
own, from its final extraction (SS setup, FF hold, cell area with taps), not sign-off's. It is built on the partition cp-10.

What changed
------------

The top of trial 6 (ec-17) on cp-10's partition, whose smaller die moves the top's floorplan:
core 439.29 x 215.73 um.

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
     - +26.4
     - +6.1
     - 4,336
     - 374 / 58 / 295

Release 1.0 in the same terms (its rebuild): partition +17.0 / +12.0 ps, 3,195 um2, 243 / 316 / 0
hold buffers; top +59.6 / +11.0 ps, 4,522 um2, 731 / 775 / 1,137.

What was read
-------------

* The tree stage ended at -0.7 ps; on global routes the setup repair, to 10 ps, resized 1,911
  cells, 1,695 of them up, and the extracted worst slack came out at +26.4 ps, 11 ps beyond what
  the ECO stage keeps. Cells grew from 4,143 um2 at the tree to 4,336.

Sign-off's power by part was not measured for this trial: no sign-off run.
