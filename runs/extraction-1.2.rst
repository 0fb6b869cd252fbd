Extraction of the west channel's clock nets, flow against sign-off
===================================================================

The top's clock tree reaches the lookup slice, code-dispatch and pooled-output bag flops through
the west channel, the 12 um strip between ``u_partition_1`` (top edge at y = 102.9 um) and
``u_partition_0`` (bottom edge at y = 114.9 um), x from 8 to 179 um. In release 1.1 the flow's
extraction reads that branch earlier than sign-off's, and the lookup inputs carry an 8 ps
hold allowance in the ECO stage for it. We looked for the cause on the clean-checkout build of
release 1.1 and its sign-off run. No repository file was changed.

Sign-off's extraction
---------------------

Sign-off reads the flow's ``6_final.def`` into OpenROAD with the platform LEFs and the partition
LEF, sets the cut resistances V1 to V9 (17.2, 17.2, 17.2, 11.8, 11.8, 8.2, 8.2, 6.3, 6.3 ohm),
defines process corner 0 and runs ``extract_parasitics -ext_model_file rcx_patterns.rules`` with
the default options (coupling threshold 0.1 fF, max_merge_res 50 ohm). One SPEF serves SS, TT
and FF, and the three files are identical. Our own OpenROAD run with exactly these steps gave a
SPEF equal to sign-off's line for line below the header, so every other test below starts
from a reproduction that we know is exact.

The flow extracts inside the place-and-route tool, with its own extractor and the same rules
file. We ran that extraction again on the same DEF and got the flow's ``6_final.spef`` again,
equal in C, R and segment count on every net. Its cut resistances come from the platform's RC
script (``set_layer_rc -via``), which sets exactly sign-off's values (V9 apart, which is unused).

What differs
------------

The two SPEFs carry about the same total R (sign-off 1.7% higher at the median) and the same
coupling partners. Sign-off has about 10% less capacitance on most nets (median ratio 0.90 over
14,904 nets above 0.5 fF). Neither difference is confined to the west channel. What is confined
to it is where the coupling capacitance sits on the RC tree:

* Sign-off's extractor builds one resistor per routed wire segment. The ground capacitance of a
  segment is split between its two nodes, but its coupling capacitance is put on the downstream
  node alone. Over the 577 clock-net resistors above 100 ohm, 125.6 fF of coupling sits on the
  downstream node against 13.8 fF on the upstream one (ground 254 fF against 274 fF).
* The flow's extractor cuts the metal into pieces of at most about 50 ohm and spreads coupling
  along them (515,615 pieces against sign-off's 323,232 resistors).

A long, strongly coupled straight run therefore has an Elmore delay of about R times its
coupling capacitance at sign-off, against half of that in the flow. Only the west channel's
clock nets have such runs. They go along the channel on M6 for 13 to 55 um, with signal wires of
the channel on the second track on both sides over most of the length (the non-default rule's
double spacing keeps the first track free, and it is kept). The clock nets elsewhere are short
runs on M2 to M4 with many vias and little coupling, and their wire delays agree within 0.4 ps
between the two extractions.

Worst clock nets, FF, late arrival:

.. list-table::
   :header-rows: 1

   * - Net
     - Longest run
     - Wire, vias
     - Coupling flow / sign-off (fF)
     - Elmore to worst sink flow / sign-off / spread (ps)
     - Wire delay, sign-off minus flow (ps)
     - Spread minus flow (ps)
   * - clknet_3_0_0_clk
     - M6 54.7 um at y = 109.2
     - 76 um, 18
     - 4.82 / 5.55
     - 3.92 / 5.39 / 4.03
     - +1.12
     - +0.11
   * - clknet_leaf_0_clk
     - M6 47.1 um at y = 109.2
     - 96 um, 40
     - 4.81 / 6.17
     - 5.51 / 6.74 / 5.70
     - +1.12
     - +0.25
   * - clknet_4_1__f_clk
     - M6 28.6 um at y = 113.4
     - 120 um, 38
     - 6.09 / 7.50
     - 10.04 / 10.07 / 9.44
     - +0.64
     - +0.12
   * - clk_partition_west4952
     - M7 22.6 um at x = 180.4
     - 121 um, 36
     - 4.14 / 5.66
     - 5.52 / 5.98 / 5.69
     - +0.60
     - +0.40
   * - clknet_4_0__f_clk
     - M4 26.6 um at y = 110.0
     - 76 um, 27
     - 4.68 / 5.36
     - 3.07 / 3.47 / 2.94
     - +0.33
     - -0.10
   * - clknet_leaf_11_clk
     - M6 16.6 um at y = 103.8
     - 43 um, 30
     - 4.28 / 5.21
     - 3.80 / 4.18 / 3.76
     - +0.30
     - -0.03
   * - clknet_leaf_13_clk
     - M6 13.0 um at y = 109.5
     - 60 um, 43
     - 6.51 / 7.56
     - 2.27 / 2.55 / 2.27
     - +0.28
     - +0.01
   * - clknet_leaf_18_clk (control)
     - M4 4.3 um
     - 47 um, 104
     - 0.13 / 1.36
     - 0.87 / 0.69 / 0.69
     - 0.00
     - 0.00

"Spread" is sign-off's own SPEF with half of each clock-net coupling capacitance moved from a
resistor's downstream node to its upstream node, nothing else changed (939.6 fF moved). It is
the test of the cause: with that edit the branch comes back to the flow's figures.

Clock arrival, FF late, sign-off or spread minus flow, over the 6,966 leaf sinks:

.. list-table::
   :header-rows: 1

   * - SPEF
     - Median
     - Leaves 10 to 13
     - Leaf 17
     - Other leaves
   * - Sign-off
     - +0.09
     - +2.86 to +3.75
     - +2.48
     - -0.51 to +1.32
   * - Spread
     - -0.70
     - -0.04 to +0.33
     - +0.31
     - -1.20 to +0.33

At SS the same leaves come 3.8 ps after the median (flow 343.9 ps, sign-off 346.7 ps at
``u_lookup_slice.slice_bag[0]``).

Hypotheses excluded
-------------------

Each was run as sign-off's extraction with one change, then timed at FF:

* Cut resistances left at the LEF's zero: the whole tree 8 ps earlier, the west excess still
  2.3 ps. The flow has the same cut resistances as sign-off, so this is not the cause.
* ``define_process_corner`` left out, ``-skip_over_cell``, ``-no_merge_via_res``, the partition
  LEF without its OBS (M1 to M6 over the whole abstract): SPEF identical to sign-off's. The
  channel wires run 5.7 um from either abstract, beyond any coupling reach.
* The DEF without its ``NONDEFAULTRULE`` references: under 0.3% on any net. The rule's widths
  equal the default widths, and both extractors read the same routed shapes.
* ``-max_res 0`` and ``-max_res 10``: more resistors at vias only, the long segment stays whole,
  west excess unchanged (+3.20 ps).
* ``-cc_model 3`` (+3.12 ps), ``-coupling_threshold 0.01`` (+4.17 ps),
  ``-context_depth 1`` (+2.66 ps): the excess stays or grows.
* ``-lef_res``: the technology LEF gives the wires no resistance, so only the vias are left
  (254 ohm on clknet_3_0_0_clk against 1,205 ohm). This option is not sign-off's, and we did not
  time it.
* The flow's extractor with ``-max_res 1000000``: it merges each net into a few resistors
  (three on clknet_3_0_0_clk) and does not reproduce sign-off's placement of coupling; excess
  +0.23 ps, whole tree 0.8 ps later. No option of the flow's extractor that we tried makes it
  read as sign-off does.

Hold at the lookup inputs
-------------------------

We timed the 15 ``lookup_bag`` inputs into ``u_lookup_slice.slice_bag`` at FF with the allowance
at 0, as sign-off does. The flow reads 4.1 to 6.3 ps better than sign-off. About 3.5 ps of that
is the capture clock (``slice_bag[9]``: 205.52 ps in the flow, 208.98 ps at sign-off). The other
2 ps is the data path. The input buffer and the two hold buffers come 2.0 ps faster at sign-off
because of its 10% lower capacitance, which every path shares.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Flow (ps)
     - Sign-off (ps)
     - Spread (ps)
   * - slice_bag[9]
     - 16.74
     - 11.36
     - 14.33
   * - slice_bag[6]
     - 16.94
     - 11.83
     - 15.42
   * - slice_bag[11]
     - 17.17
     - 12.10
     - 15.02
   * - slice_bag[3]
     - 20.13
     - 13.89
     - 16.82

The worst hold of the top is +7.86 ps on the flow's SPEF and +6.58 ps on sign-off's, the
latter equal to sign-off's own figure.

Conclusion
----------

* The cause is the extractor's RC model. Sign-off puts each wire segment's coupling capacitance
  at the segment's downstream node, and the flow spreads it along the wire. This costs
  delay only where a clock wire runs long, straight and beside other wires, which in this layout
  is the west channel's M6 tracks.
* It cannot be removed with an option of either extractor. It goes away when the flow
  extracts as sign-off does: OpenROAD's ``extract_parasitics`` on the routed DEF with sign-off's
  cut resistances, which we showed gives sign-off's SPEF exactly, in about 20 s on one thread.
* Release 1.2's ECO, timed on sign-off's own SPEF, needs no hold allowance on the lookup inputs.
  That SPEF already holds both parts of the gap. A hold repair touches the data paths and not
  the clock nets. The allowance should be 0 there, so that it is not counted twice.
* This holds only while every hold figure the ECO acts on comes from sign-off's extraction. If
  the repaired database is extracted again with the flow's own extractor and repaired on that,
  the west branch again reads 3 to 3.5 ps early and the data paths 2 ps slow, and the
  4 to 6 ps gap returns.

Not checked
-----------

* We did not run sign-off itself, the ECO, or any layout change. The spread SPEF is an
  edited file and only tests the cause. It is not a proposed extraction.
* Shift mode, TT, and setup on paths launched from the west flops were not timed.
* We did not check which RC model is closer to silicon. The spread model is the usual
  distributed one, but sign-off's is the one that counts.

Commands
--------

All runs used one thread (at most three runs at a time), on a clean-checkout build of release 1.1
and its sign-off run. The study's scripts were scratch files outside the repository and are not
committed::

   # sign-off's extraction again, and one change at a time
   VARIANT=cuts CUT_RES=1 PROCESS_CORNER=1 DEF=BUILD/embedding_cache/6_final.def \
       openroad -no_splash -no_init -threads 1 -exit extract.tcl
   VARIANT=plain CUT_RES=0 PROCESS_CORNER=0 ...                        # no cut resistances
   EXT_OPTIONS="-max_res 0" | "-max_res 10" | "-cc_model 3" | "-coupling_threshold 0.01" \
       | "-context_depth 1" | "-skip_over_cell" | "-no_merge_via_res" | "-lef_res" ...
   PARTITION_LEF=codebook_partition_noobs.lef ...                      # abstract without OBS
   diff <(sed 1,5d cuts.spef) <(sed 1,5d .../signoff/embedding_cache/parasitics/SS.spef)   # 0 lines

   # the flow's extraction again, in the place-and-route tool
   VARIANT=lp_plain $PNR -exit extract_flow_tool.tcl
   VARIANT=lp_maxres1e6 EXT_OPTIONS="-max_res 1000000" $PNR -exit extract_flow_tool.tcl

   # comparisons
   python3 spefstat.py SPEF PICKLE; python3 compare.py flow.pkl so.pkl 45
   python3 endload.py .../parasitics/FF.spef; python3 elmore_rank.py
   python3 spread_coupling.py .../parasitics/FF.spef so_spread.spef
   python3 defnets.py .../6_final.def def_clock.pkl
   python3 neighbours.py .../6_final.def M6 109200 59292 114000 200

   # timing, sign-off's Liberty list per corner, sign-off's layout database
   LIBS=libs_FF.txt SPEF=... OUT=arr_FF_X.tsv openroad -no_splash -no_init -threads 1 -exit clock_arrival.tcl
   LIBS=libs_FF.txt SPEF=... OUT=hold_lookup_X.tsv openroad -no_splash -no_init -threads 1 -exit lookup_hold.tcl
   python3 summary_late.py arr_FF_flow.tsv arr_FF_so.tsv arr_FF_spread.tsv ...
