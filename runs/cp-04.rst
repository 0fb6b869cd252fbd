cp-04: the ECO stage, and the release bars
==========================================

The flow now has an ECO stage between routing and fill (``flow/scripts/eco.tcl``). It opens the
routed database with the extracted SPEF read on each corner, repairs setup at SS and hold at FF
with the level's margins (0 and 6 ps here), legalises only the new and resized cells, routes them
incrementally, extracts again and saves ``5_eco``. The hold repair on extracted wires that the
route stage used to run has moved into it. With no repair to make, the stage copies the routed
database through unchanged.

The partition needed none. The route stage left setup at +17.0 ps and hold at +12.0 ps, and the
stage's log reads::

   eco before: worst setup 17.0 ps, worst hold 12.0 ps, setup tns 0.0 ps
   eco: nothing to repair (setup 17.0 ps against 0.0, hold 12.0 ps against 6.0); 5_route passes through unchanged

Without the old routed repair in the route stage, the final netlist differs from cp-03's in a few
hold cells, and the sign-off figures move by at most 1 ps.

Release run
-----------

``signoff run signoff/codebook_partition.toml --release -j 6 --out build/release/codebook_partition``
on the layout that commit 86bd823 builds (whole run, 23 minutes)::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.024512 hold_slack_ns=0.011511 power_mw=73.094 cell_area_um2=3156.3
            die_area_um2=17356 synth_cells=21227
   SIGNOFF PASS codebook_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The outline goal (at most 17,440 um2) holds with 17,356 um2. The mutation check counts by the
design's own bench alone at a release; the survivors are those of cp-03 (mutants 12 and 96 in
``pooling_lane``).

.. list-table::
   :header-rows: 1

   * - figure
     - cp-03
     - cp-04
   * - setup WNS, func at SS (ps)
     - +24.5
     - +24.5
   * - hold WNS, func at FF (ps)
     - +12.5
     - +11.5
   * - cell area (um2)
     - 3,164.2
     - 3,156.3
   * - power (mW)
     - 73.1
     - 73.1
   * - placed instances after the ECO stage
     - not counted
     - 23,094 cells and 16 RAMs; 24,452 with 1,342 taps; 60,967 with fill
