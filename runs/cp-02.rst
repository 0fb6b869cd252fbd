cp-02: partition to GDS with hold at both corners
=================================================

The resynthesized partition (21,227 cells, 2,943 flops, ideal-clock slack -17.7 ps) went from
floorplan to GDS on six threads in about a minute, and sign-off then ran every layout and timing
check. The die grew to 170.96 x 101.52 um with the larger netlist.

Two things changed against cp-01:

- The flow loads the SS and FF libraries in one session from placement on, so that hold is
  repaired at the fast corner while setup is repaired at the slow one. The route stage then
  extracts the routed wires, repairs hold once more and routes the new cells as an ECO.
- The clock tree moved into the partition's own clock script, with a skew limit of 20 ps and the
  sixteen bank clock pins kept as sinks of the register tree.

The final figures of cp-01 were read with no parasitics at all, because the final stage extracted
the wires but never read the SPEF back (``STA-9772 The design is placed, but its wires have no
parasitics``). Timed again with its own SPEF, cp-01 had +22.0 ps of setup at SS and -4.5 ps of
hold at FF. The final stage now reads its SPEF before reporting.

.. list-table::
   :header-rows: 1

   * - figure
     - cp-01, re-timed
     - cp-02, flow
     - cp-02, sign-off
   * - setup WNS at SS (ps)
     - +22.0
     - +18.8
     - +34.1
   * - hold WNS at FF (ps)
     - -4.5
     - +11.5
     - +9.4
   * - clock latency (ps)
     - 190 to 209
     - 207 to 224
     - 196 mean at SS
   * - skew (ps)
     - 18.8
     - 17.0
     - 22.1, port registers 12.6
   * - clock slew at registers (ps)
     - 70 at SS
     - 70 at SS
     - 28 at TT
   * - cell area (um2), flow with taps
     - 2,935
     - 3,165
     - 3,125 without taps
   * - utilisation
     - 53.0%
     - 53.3%
     - 53.3%

Sign-off passed placement, grid, routing (0 router violations), lvs, drc (0 judged markers),
parasitics, corners, slack, clocks, sdc, constrained, exceptions, power (73.0 mW) and ir
(0.46%, 3.2 mV, against the partition's 1%). One check failed::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 22 ports meet logic with no buffer or pad between: code_index[11],
           code_index[12], code_index[16], code_index[17], code_index[18] and 17 more

Input ports that went straight into a gate or a register kept no buffer, because the flow never
buffered its ports and repair had added one only where a net was long. The partition now sets
``port_buffers``, and placement puts a buffer on every input and output (run cp-03).

The function and logic checks (bench, gatesim, coverage, mutants, equivalence, structure,
crossings) were left out of this run. The fakeram views are typical only, so every path through a
bank is an estimate.
