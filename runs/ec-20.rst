ec-20: trial 9: setup repair on failing paths alone behind the tree
===================================================================

A trial layout of release 1.1's work, to the end of the flow (GDS); the figures are the flow's
own, from its final extraction, not sign-off's. It is built on the partition cp-11, whose layout
this trial made.

What changed
------------

Behind the tree the tool's setup repair changes the cells of failing paths alone (hook in tools/,
commit a73c178), as OpenROAD's does, where before it sized every cell together when any end
missed (ec-19: 2,319 cells resized on global routes for one scan-out path 2.3 ps short).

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
     - +14.0
     - +6.1
     - 4,246
     - 533 / 103 / 265

What was read
-------------

* The tree stage ended at -36.2 ps and the global routes at -13.7 ps; the ECO stage mended setup
  to +14.1 ps on the extracted wires with 25 resized cells. Cells fell from 4,336 to 4,246 um2.
* Sign-off's power by part was not measured for this trial: no sign-off run.
