cp-07: trial 4: a stronger gate cell, and a wire allowance in synthesis
=======================================================================

A trial layout of release 1.1's work, to the end of the flow (GDS), with no sign-off run; the
figures are the flow's own, from its final extraction (SS setup, FF hold, cell area with taps),
not sign-off's. The top of the same trial is ec-15.

What changed
------------

Gate cell ICGx8DC_ASAP7_75t_R (41 ps into a RAM pin at SS, from the Liberty), levels 2.
Synthesis read the top's SDC with 110 ps more input delay on the west pins (lookup and
pool_ready). Trial 3, the allowance alone, was stopped during its partition run, which repeated
trial 2's, and gave no layout.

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
     - +39.9
     - +6.3
     - 3,286
     - 581 / 18 / 45

Release 1.0 in the same terms (its rebuild): partition +17.0 / +12.0 ps, 3,195 um2, 243 / 316 / 0
hold buffers; top +59.6 / +11.0 ps, 4,522 um2, 731 / 775 / 1,137.

What was read
-------------

* The allowance did not change the logic behind pool_ready (still five gates); synthesis saw
  the path at -120 ps and left it.
* The top met setup only because its global-route repair resized 4,709 cells and added 2,082
  buffers, which took its cells from 4,155 to 4,396 um2 in the flow.

Sign-off's power by part was not measured for this trial: no sign-off run.
