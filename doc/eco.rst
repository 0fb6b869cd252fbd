Revision 2 as a functional ECO
==============================

Revision 2 adds ``MISS_LEVEL`` (0x0038) and changes ``ID`` to 0x454D4302 ("Embedding cache
interface", section Registers). It reaches the layout as an ECO on release 1.1's routed top, so
that the partition, the floorplan, the clock tree and every placed cell of release 1.1 stay as
they were signed off. rtl/, tb/, constraints/ and the flow stay at release 1.1, and make still
rebuilds release 1.1's databases from them.

Sources
-------

eco/ holds the change as patches. ``eco/rtl.patch`` adds the occupancy output of ``miss_merge``,
its wiring in ``embedding_cache`` and the count, ``live`` and ``peak`` registers in
``config_registers``. ``eco/tb.patch`` adapts the locked bench and adds the ``miss_level`` test.
``make eco-sources`` copies rtl/ and tb/ under build/eco/ and applies both. The revision's design
description is ``designs/embedding_cache_eco.json``, which names those copies.

The patched RTL is synthesized as the top always is, against the partition's slow view, into
build/eco/synth/. That netlist is the ECO's reference: it is ``files.synth`` of the ECO's
sign-off configuration, so sign-off proves the final netlist equal to it.

Which registers changed
-----------------------

Synthesis restructures more than the change, so the new netlist can't be compared with the
routed one cell by cell. ``eco/cone_patch.py`` compares functions instead. Both netlists are
simulated on the same 32,768 random values at every register output, input port and macro
output, and the next value of every register, clock-gate enable, macro input and output port is
compared. Random values rarely meet a full 16-bit address decode, so every endpoint whose values
agree is then proved equal by an SMT solver (z3). An endpoint that differs, that the solver can't
prove equal in 20 s, or that only the new netlist has, is changed. Scan stitching rewires the
partitions' ``scan_in`` and the ``scan_out`` ports, which the RTL ties, so those are left out.

On release 1.1's top this finds the 10 ``read_data`` bits that the new register and the new
``ID`` reach (bits 0 to 4 and 8 to 12) and the 15 new flops, and proves the other 8,499
endpoints unchanged. A removed register or a changed endpoint other than a register stops the
script, since the layout script does not handle them.

The patch is the new netlist's fan-in cone of each changed and new register, down to registers,
ports and macros that both netlists have (152 cells). Register names match between the netlists;
gate and net names don't, so the cone's cells and nets get the prefix ``eco_``.

The layout script
-----------------

``eco/eco.tcl`` runs on release 1.1's ``6_final`` database and is a sequence of the router's
commands:

1. Time the start on sign-off's own extraction of it (``signoff run --only parasitics`` of the
   release 1.1 configuration). This reads the start as sign-off does, so the flow's hold
   allowance on the lookup inputs is set to 0 here.
2. Remove the fill, build the cones, reconnect each changed register's data input, and create
   each new register as its scan twin (``SDFHx1``).
3. Remove the gates that no longer reach a pin or port, repeatedly (51 cells of the old read
   multiplexer). Cells that drove nothing before are left alone.
4. Give each new cell a target at the mean of its inputs' drivers, and each new flop its data
   driver's. Signals that a buffer tree spreads over the die (the core reset) don't count, and
   their new loads are moved to the nearest branch of the tree once placed.
5. Clock each new flop from the leaf of the nearest register of its own data cone on the same
   clock, so that launch and capture share a leaf (all 15 land on the leaf of the miss merge's
   ``entry_live`` flops), and take that register's scan enable.
6. Stitch the new flops, in nearest-neighbour order, after the nearest start flop on that leaf
   whose output feeds the next scan input directly. The chain's line in ``scan_chains.rpt`` gets
   the new length.
7. Lock every start cell and legalise. Only the new cells move.
8. Time the patch's own endpoints (the changed and new registers' data inputs and the rewired
   scan inputs) on placement estimates for the new nets and sign-off's extraction for the rest.
   Below 25 ps of setup or 5 ps of hold, repair with every start cell and every net without a new
   pin held. The repair sizes and buffers new cells, and it may also buffer a start net that
   gained new loads. Such a buffer can then drive old loads as well (``load_slew15362`` on
   ``u_config_port.address[1]`` drives five old gates), so old paths through those nets change
   and are judged again by sign-off. The setting below keeps those loads on their driver.
9. Remove the wires of every net whose pins changed, route incrementally, check antennas, fill
   again, and write the database, netlist, SPEF and reports. make then streams the GDS and
   writes the abstract and the three timing views, one corner a session.

Before the cone patch make checks the start against ``eco/start.sha256``: the DEF, netlist and
scan-chain report of release 1.1's top and the partition's DEF, as release 1.1's clean-checkout
runs built them. A rebuild that differs stops the ECO.

The first trials, which were not signed off (run record eco-01), placed the population count
between the miss merge and the register port, and the count's full-adder chain missed setup by
520 to 670 ps before repair and kept only 11 to 22 ps after it. Registering the count beside
the miss merge (revision 2's ``live_count``), the targets by fan-in and the clock leaf from the
data cone brought the patch's endpoints to +33.6 ps of setup and +23.4 ps of hold before routing
(eco-01). After routing the flow's extraction
reads ``live_count[3]`` at +10.0 ps, and sign-off's at +25.3 ps (run eco-01). The script does not
judge the routed patch: sign-off does, on its own extraction, and the two extractors differ
(runs/extraction-1.2.rst).

The 15 new flops hang on one leaf, ``clknet_leaf_63_clk``, which grows from 34 to 49 sinks
(release 1.1's largest leaf had 38). The tree is not rebuilt, so its latency and slew at that
leaf are what sign-off's clock checks judge.

.. figure:: images/eco.png
   :width: 100%
   :alt: Cells of the release 1.2 ECO

   Release 1.1's top after the functional ECO (run eco-01, drawn by ``make eco-picture``). Its 215
   new cells are highlighted: the count of live miss-merge entries and the new registers by the
   tag RAM, the read multiplexer by the register port, and repair buffers between them.
   `The box around them <images/eco_detail.png>`__ is drawn at a larger scale.

New loads on a branch of their own
----------------------------------

``ECO_ISOLATE_NEW_LOADS=1`` keeps every start load on its own driver. After the loads of global
signals have moved to their branches (step 4), each start net that gained new loads and still has
start loads gets one ``BUFx2`` beside its driver, and its new loads move to that buffer's net.
The repair of step 8 then holds every start net that has start loads, so it can size and buffer
only the new branches. A start net left with new loads alone counts as a new branch. The new
loads see one buffer delay more, which the patch's endpoints pay in setup before repair and gain
in hold.

Release 1.2 was built with the setting off, and ``make eco`` still builds it so. ``make
eco-trial`` builds the ECO with it on into build/eco-trial/embedding_cache (run record eco-02).
``eco/eco_compare.py`` compares such layouts with release 1.1, endpoint by endpoint from
sign-off's lists and cell by cell from the DEFs.

Sign-off of the ECO
-------------------

``signoff/embedding_cache_eco.toml`` includes the top's locked limits and names the ECO's
netlist, layout, design description and bench. Its ``[frozen]`` table starts at release 1.1's
``6_final`` DEF and keeps ports, placement, the clock tree, pins, pin order and outline. Its
``except`` list, written by ``eco/frozen_except.py`` from the ECO's own lists, names the 51 removed
gates and the 15 new flops, which are new sinks of an existing clock leaf. Its goals are
release 1.1's (setup +15 ps at SS, hold +5 ps at FF, 160 mW, 4,150 um2) and no moved start cell.

``make signoff`` builds the partition, release 1.1's top, the ECO and its views, then signs off
the partition and the ECO's top, times both levels flat and runs the own checks on the ECO's
layout (scan shift through every chain, the changed one at its new length, and the unknown-output
check on the patched RTL). ``make RELEASE=1.1 signoff`` signs off release 1.1's top instead.
