cp-05: trial 1: a clock gate in front of each SRAM, hung at the leaves' level
=============================================================================

A trial layout of release 1.1's work, to the end of the flow (GDS), with no sign-off run; the
figures are the flow's own, from its final extraction (SS setup, FF hold, cell area with taps),
not sign-off's. The top of the same trial is ec-13.

What changed
------------

The first layout of the gated RTL (commit 80a89e1 with the flow of that day, uncommitted). Each
RAM's gate (ICGx4_ASAP7_75t_R) was held off the clock net while the register tree was built, then
fed from the net that drives the leaf buffer nearest its RAM and placed beside the RAM's clock
pin. Margins as in release 1.0: hold 6 ps (partition) and 2 ps (top) after the tree and on global
routes, 6 and 5 ps in the ECO stage; setup 0.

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
     - +18.3
     - +8.3
     - 3,284
     - 501 / 499 / 0

Release 1.0 in the same terms (its rebuild): partition +17.0 / +12.0 ps, 3,195 um2, 243 / 316 / 0
hold buffers; top +59.6 / +11.0 ps, 4,522 um2, 731 / 775 / 1,137.

What was read
-------------

* The top missed setup at the pooled output's data clock gate (pool_ready to
  ``u_pool_gather.u_data_gate``, -0.2 ps after the ECO stage): synthesis of the new RTL put
  pool_ready five gates deep, where release 1.0's netlist had it three.
* The banks were clocked 37 ps after the flops that launch into them at FF (138.8 against
  101.5 ps at bank 13): the gate (106 ps at SS into a bank pin) is slower than a leaf buffer.
  Hold into the banks took more buffers than at 1.0 (501 at the tree against 243), and the read
  path kept 35 ps of setup against 83.

Sign-off's power by part was not measured for this trial: no sign-off run.
