ec-14: trial 2: gates one level up; hold repaired to its margin alone
=====================================================================

A trial layout of release 1.1's work, to the end of the flow (GDS), with no sign-off run; the
figures are the flow's own, from its final extraction (SS setup, FF hold, cell area with taps),
not sign-off's. The partition of the same trial is cp-06.

What changed
------------

Gates fed from the net one buffer level above the leaf buffer (levels 2). The tool's hold
repair kept to its margin (hook in tools/). Setup repaired to 20 ps after the tree and on global
routes, 15 ps in the ECO stage; hold repaired only where it missed before routing, and to 6 ps
in the ECO stage at both levels.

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
     - -43.3
     - +6.1
     - 4,213
     - 227 / 35 / 185

Release 1.0 in the same terms (its rebuild): partition +17.0 / +12.0 ps, 3,195 um2, 243 / 316 / 0
hold buffers; top +59.6 / +11.0 ps, 4,522 um2, 731 / 775 / 1,137.

What was read
-------------

* Hold buffers fell from 2,643 to 447 at the top and from 559 to 259 in the partition.
* The banks were still 32 ps after their launching flops at FF (133.1 against 100.6 ps): one
  level up gained only 5 ps, because the ICGx4 itself takes 106 ps at SS and 56.5 ps at FF.
* The pooled output's gate enable missed setup by 43 ps; the route stage's repair could not
  restructure the logic.

Sign-off's power by part was not measured for this trial: no sign-off run.
