cp-03: port buffers, and the whole sign-off run
================================================

Placement now puts a buffer on every input and output of the partition before the first repair,
which cleared the one failure of cp-02 (22 input ports without a buffer). The rest of the flow is
that of cp-02: SS and FF loaded together from placement on, hold repaired again on the extracted
routes, and the views written from the final database one corner a session.

The whole sign-off run then passed 27 checks. Only ``record`` failed, because the project's table
of sign-off figures has no row for the partition yet::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 40 of the die's 198 windows; --seed draws others
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for codebook_partition: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - cp-02
     - cp-03
   * - setup WNS, func at SS (ps)
     - +34.1
     - +24.5 (pooling adder, ``total`` to ``stage_sum``)
   * - hold WNS, func at FF (ps)
     - +9.4
     - +12.5 (scan input of an accumulator)
   * - hold WNS at SS and TT (ps)
     - +22.0, +14.3
     - +32.9, +20.3
   * - clock arrival, mean at SS, TT, FF (ps)
     - 196, 141, 111
     - 184, 132, 103
   * - skew, and port registers from the mean at SS (ps)
     - 22.1, 12.6
     - 21.5, 9.9
   * - clock slew at registers, TT (ps)
     - 28.2
     - 27.4
   * - ports without a buffer
     - 22
     - 0
   * - cell area without taps (um2)
     - 3,125
     - 3,164
   * - utilisation
     - 53.3%
     - 53.6%
   * - static IR drop, VDD (limit 1%)
     - 0.46%
     - 0.46% (3.2 mV, at ``u_bank_2``)
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0

The 768 registers on port paths lie within 9.9 ps of their mean arrival at SS, against 45 ps.
Latency inside the partition is 184 ps at SS, under the 300 ps that the insertion budget gives
it. The bench, gatesim, coverage and mutant checks passed as well (498 rows per thousand cycles,
hit latency 8 cycles), with the partition tested through the top's bench.

The DRC deck samples 40 of the die's 198 windows in a run. Three more draws (``--seed`` 2, 3 and
4) were clean as well. The layout was then rebuilt from the same netlist after a change to the
shared stage library, with identical figures, and a second whole run on it ended in
``SIGNOFF OPEN`` with ``record`` as its one open item, listed in the pending file.

What is not covered: the four draws of 40 windows can overlap, so some of the 198 windows may
never have been checked. The fakeram views are
typical only, so paths through the banks and the banks' power are estimates. Flat timing of the
partition inside the top has not been run.
