ec-12: the ECO stage, the clock arms rebalanced, and the release bars
=====================================================================

Two margins of ec-11 were thin, each for a reason that the reports show.

* Hold at FF was +2.8 ps on the ``cfg_addr[0]`` input. The register port's inputs reach their
  ``cfg_clk`` port flops through the input buffer alone, against a hold budget of 0 from the
  flop's clock, so the flow's 2 ps margin was all they had.
* Flat setup at SS was +3.7 ps on ``miss_ready`` into ``u_miss_merge.requests_out[4]``. Its
  500 ps budget counts from the mean clock arrival, which over both levels falls on a partition
  flop. Flat timing of ec-11 put the column's median flop at 350.9 ps and the partitions' at
  383.8 ps: the arms of the clock H carried one delay buffer (35.8 ps), added because the tree
  step allowed 24 ps for the column coming later after routing (measured on ec-08). On ec-11's
  grid the column no longer comes later, and without the buffer it would sit 2.9 ps behind the
  partitions, where the tree step estimated 2.0 ps.

Changes:

* An ECO stage after routing at both levels (``flow/scripts/eco.tcl``, ``make`` runs it on the way
  to GDS). It reads the routed database with its extracted SPEF on each corner, repairs setup at
  SS and hold at FF (margins 0 and 5 ps at the top), legalises only new and resized cells, routes
  incrementally, extracts and saves ``5_eco``. The hold repair on extracted wires moved into it
  from the route stage.
* The top's own ECO step (``flow/embedding_cache/eco.tcl``) puts a ``BUFx2`` in front of each of
  the 23 register-port flops. Setup on those inputs has 2.5 ns of the 5 ns ``cfg_clk`` cycle.
* ``routed_clock_lag`` is 0, so the tree step leaves the arms without a delay buffer
  (``clock: column flops -8.5 ps later than partition flops`` in the tree step's log).
* The flow's free ``scan_en`` gets the whole ``clk`` cycle. Against 40% of it, the earlier
  partition clock made ``scan_en`` into the partitions' ``scan_en`` pins the worst path of the
  tree step (-43.1 ps), on paths that sign-off holds constant in both modes. The port budgets of
  sign-off are unchanged.

The ECO stage's log::

   eco before: worst setup 59.6 ps, worst hold 1.4 ps, setup tns 0.0 ps
   eco: 23 register-port inputs given a hold delay buffer
   eco: 1198 new or resized cells, 21810 cells locked
   eco after: worst setup 59.6 ps, worst hold 10.9 ps, setup tns 0.0 ps

The router's hold repair found no hold miss against the 5 ps margin, but it also pads endpoints
that meet hold by only a few ps (1,165 of them), which no limit asks for. It added 1,137 buffers
in the ECO stage (and 775 at global route, as in ec-11), about 7% of the top's cell area; its
log lines are in tools/log_excerpts.rst. We kept them: setup did not move, and the top's hold at FF rose to +10.3 ps.
The partition's ECO stage found nothing to repair (cp-04).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cell area (um2)
     - column utilisation
   * - placement (ideal clocks)
     - -10.2
     - -10.2
     - not timed
     - 0.098 (placer)
     - not run
     - 4,075
     - 56.9%
   * - clock tree
     - +32.2
     - 0
     - +2.9
     - not run
     - not run
     - 4,217
     - 57.6%
   * - route
     - +59.6
     - 0
     - +1.4
     - 76 gcell edges over the adjusted capacity, none over the real tracks
     - 0
     - 4,288
     - 58.0%
   * - ECO
     - +59.6
     - 0
     - +10.9
     - incremental, 0
     - 0
     - 4,522
     - 59.2%
   * - final
     - +59.5
     - 0
     - +10.9
     - 0
     - 0
     - 4,522
     - 59.2%

Release run
-----------

``signoff run signoff/embedding_cache.toml --release -j 8 --out build/release/embedding_cache``
on the layout that commit 26f7c13 builds (36 minutes)::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.75%, 12.3 mV; VSS 1.04%, 7.3 mV)
   PASS  mutants      2 of 2 items passed   (all 30 of 30, control 18 of 20)
   PASS  drc          3 of 3 items passed   (198 of the die's 990 windows)
   PASS  goals        3 of 3 items passed   (die_area_um2 96008, at most 96490)
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 17 items passed
   figures: setup_slack_ns=0.063257 hold_slack_ns=0.010305 power_mw=328.87 cell_area_um2=4373.9
            synth_cells=15705 wire_length_um=4.6491e+05
   SIGNOFF FAIL embedding_cache (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``record`` failed because setup slack and cell area moved by more than 2% from ec-11's row in
runs/signoff.csv. ``signoff run ... --only size,slack,power,routing --record`` wrote this
layout's figures, and every other check of the release run passed. The verdict of the release
bars on the recorded table comes from the rebuild from a clean checkout (runs/release-1.0.rst).

Flat timing
-----------

``make flat-timing SIGNOFF_OUT=build/release`` on the release outputs of cp-04 and ec-12::

   flat func SS clk sinks 18687 insertion_ps 326.5 to 369.5 skew_ps 43.0 early_late_window_ps 89.7
   flat func SS setup_ps 23.6 hold_ps 25.5
   flat func FF clk sinks 18687 insertion_ps 189.5 to 221.4 skew_ps 31.9 early_late_window_ps 57.5
   flat func FF setup_ps 203.2 hold_ps 10.3
   flat shift SS setup_ps 5526.1 hold_ps 25.5
   flat shift FF setup_ps 5717.7 hold_ps 10.3

The worst flat setup path is now inside a partition (a pooling adder, ``total`` to
``stage_sum``, as in the partition alone), and ``miss_ready`` into ``requests_out[4]`` has
+62.0 ps. The column's median flop is at 337.9 ps and the partitions' at 346.1 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ec-11
     - ec-12
   * - top setup WNS at SS (ps)
     - +27.1
     - +63.3
   * - top hold WNS at FF (ps)
     - +2.8 (``cfg_addr[0]``)
     - +10.3 (``cfg_wdata[31]`` at +13.4 among the register-port inputs)
   * - flat setup at SS (ps)
     - +3.7 (``miss_ready``)
     - +23.6 (inside a partition); ``miss_ready`` +62.0
   * - flat hold at FF (ps)
     - +2.8
     - +10.3
   * - clock insertion at SS, flat (ps)
     - 339.5 to 403.3
     - 326.5 to 369.5
   * - skew at SS, flat (ps)
     - 63.8
     - 43.0
   * - early-to-late window at SS, flat (ps)
     - 110.3
     - 89.7
   * - column flops' and partitions' median arrival at SS (ps)
     - 350.9, 383.8
     - 337.9, 346.1
   * - cell area (um2)
     - 4,063.2
     - 4,373.9
   * - power at TT in the workload (mW)
     - 328.8
     - 328.9
   * - IR drop VDD, VSS
     - 1.75%, 1.04%
     - 1.75%, 1.04%

Not checked here: the rule deck ran on 198 of the top's 990 windows in this run; the further
samples are in runs/drc-samples.rst.
