cp-01: first partition pass to detailed route
=============================================

The first synthesized partition netlist (20,392 cells, 2,787 flops) went through floorplan,
placement, clock tree, global and detailed routing in a few minutes on four threads. The die is
170.96 x 99.90 um (core 168.80 x 97.74 um), and utilisation was 52.2% at floorplan, 52.7% after
placement and 53.0% at the end.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
   * - placement, ideal clocks
     - +30.6 (pooling adders)
     - not timed
   * - clock tree
     - +28.8
     - +11.8
   * - global route
     - +17.2
     - not timed
   * - final, extracted
     - +22.0
     - -4.5

- The clock tree has 190 to 209 ps of latency and 18.8 ps of skew. The worst clock slew at a
  register is 70 ps at SS.
- Detailed routing left 0 violations and 0 antenna faults, with 212,987 um of signal wire.
- Both scan chains are on ``clk``, with 1,393 and 1,394 flops.

The final figures are those of a later timing of this database with its own SPEF read back; the
first report had timed it without parasitics (warning STA-9772) and read +91.1 ps and -15.9 ps.
The hold misses at the end are input ports into the code queue. Hold was repaired only on estimated
wiring, so the next run repairs it with the fast corner loaded and checks it again after extraction.
