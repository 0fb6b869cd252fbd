cp-10: trial 7: partition core at 52.2%
=======================================

A trial layout of release 1.1's work, to the end of the flow (GDS); the figures are the flow's
own, from its final extraction (SS setup, FF hold, cell area with taps), not sign-off's. The top of the same trial is ec-18.

What changed
------------

The partition's target utilisation rises from 52.0% to 52.2% (commit a96c576), so that its die
keeps within the outline goal: 170.96 x 101.79 um, 17,402 um2 against cp-09's 17,495.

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
     - +24.5
     - +6.2
     - 3,238
     - 412 / 16 / 32

Release 1.0 in the same terms (its rebuild): partition +17.0 / +12.0 ps, 3,195 um2, 243 / 316 / 0
hold buffers; top +59.6 / +11.0 ps, 4,522 um2, 731 / 775 / 1,137.

What was read
-------------

* The die meets the outline goal of 17,440 um2.
* This partition was signed off only in a run whose inputs the next trial (cp-11) rewrote while
  it ran; that run was stopped and its figures are not used.

Sign-off's power by part was not measured for this trial: no sign-off run.
