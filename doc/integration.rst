Integration notes
=================

The accelerator has eight embedding caches, one beside each HBM channel pair. Each is one
hardened ``embedding_cache`` that holds four copies of the hardened ``codebook_partition``. The
chip sees only the top. Its ports, link rules and registers are given in "Embedding cache
interface" (the register map is in its section Registers), and the design in "Embedding cache
specification".

The figures below are those of release 1.2: run cp-11 for the partition and run eco-01 for the
top, which is revision 2 taken by an ECO into ec-28, release 1.1's top. Flat timing is the timing
of both levels together on the sign-off outputs of cp-11 and eco-01. Where a figure comes from a
timing session of ours on the same outputs, the text says so. Figures that are still those of an
earlier release name its runs.

Release 1.5: the 1.2 GHz grade
------------------------------

Release 1.5 ships two parts of revision 3. The 1.1 GHz part is release 1.4 unchanged. The 1.2 GHz
grade is built anew from revision 3's RTL with ``clk`` at 0.833 ns ("Embedding cache
specification", 1.2 GHz grade) and drops into the same place:

* Function, registers, ``ID`` (0x454D4303) and the cycle at which every port changes are release
  1.4's, so the rate (0.498 rows a cycle) and the hit latency (8 cycles) are unchanged in cycles.
  ``cfg_clk`` stays at 5 ns and shift at 100 MHz.
* The top's outline (441.45 x 217.89 um), its 596 signal pins and their order are release 1.4's,
  judged by the grade's ``[frozen]`` table against release 1.4's top DEF. The partition keeps its
  outline (170.96 x 101.79 um); its abstract's pins are placed by the same rules.
* The port budgets are unchanged in picoseconds (section Timing budgets). Inside the block the
  partition's ports keep 40% of 0.833 ns (333 ps) a side, and its scan outputs 40% inside and 60%
  outside, because they reach the top's ``scan_out`` ports with no register between.
* The chip's tree balances to the grade's insertion. Flat timing of g1200-10's layouts (sign-off's
  timer, every flop and macro clock pin of both levels):

  ======= =============================== =============================== ==========
  corner  1.1 GHz part (release 1.4)      1.2 GHz grade (g1200-10)        grade skew
  ======= =============================== =============================== ==========
  SS      319.4 to 380.9 ps (skew 61.5)   288.0 to 379.3 ps               91.3 ps
  FF      194.5 to 231.0 ps (skew 36.4)   171.9 to 229.6 ps               57.8 ps
  ======= =============================== =============================== ==========

  The grade's earliest sink is the tag RAM's clock pin, which the grade clocks before the flops
  on purpose, and its latest a partition bank. Its mean clock arrival at the top's port registers
  is 313.7 ps at SS (g1200-10).
* Power at TT on the locked workload: partition 30.77 mW (goal 32.5), block against the goal of
  158 mW in the release run of release 1.5. Under back-pressure the grade's pooled output gate
  opens in stalled cycles, which that workload does not show.
* Scan: the chains keep their ports and clocks. Their lengths differ from release 1.4's, since
  the grade's layout stitches its own placement; test patterns are generated for each part.

  ===== ======= ========= =============== ======
  chain clock   top flops partition flops total
  ===== ======= ========= =============== ======
  0     clk     858       1,471           2,329
  1     clk     858       1,472           2,330
  2     clk     857       1,471           2,328
  3     clk     858       1,472           2,330
  4     clk     857       1,471           2,328
  5     clk     858       1,472           2,330
  6     clk     858       1,471           2,329
  7     clk     858       1,472           2,330
  8     cfg_clk 60        (none)          60
  ===== ======= ========= =============== ======

* Hand-off: ``make handoff`` collects each part's set. The grade's lies under
  ``build/g1200/handoff/``: GDS, netlist, SPEF, LEF, one Liberty view a corner (SS, TT, FF) and
  one SDC a mode and corner for each level, with the grade's constraints in func, timed back
  against sign-off within 1 ps at every endpoint. The views of the two parts are not
  interchangeable: a chip takes the set of the part that it is built with.
* Spares: 23 groups (529 cells) in the partition and 31 (713 cells) in the top, placed with the
  logic, all unused.

Release 1.4: revision 3 by metal-only ECO
-----------------------------------------

Revision 3 adds ``STATUS[2]`` ``lookup_stall`` (RW1C) and changes ``ID`` to 0x454D4303 ("Embedding
cache interface", Lookup stall). Ports, pins, outline, clocks, port budgets, rate, latency and the
other registers are those of release 1.3, and the partition is spares-cp-01 unchanged. The top is
release 1.3's (spares-ec-02) with 13 of its spare cells wired in new metal ("Spare cells",
Revision 3). For integration:

* Only metal and via masks change. The GDS of the top differs from release 1.3's on M1 to M7 and
  V1 to V6 (``make meco-masks``, run meco-01), 13 masks. A die whose base layers were made for
  release 1.3 takes release 1.4 with these masks. M8, M9, V7, V8 and every layer below M1 are
  unchanged.
* The stall flag is a spare flop on ``clknet_leaf_39_clk``, which now has 26 sinks. The leaf's
  wire is kept and a branch reaches the new sink, so insertion and skew are those of release 1.3
  within the figures of the run record of release 1.4.
* Scan chain 5 has one more flop (856 in the top, 2,328 in all), so its bits now leave
  ``scan_out[5]`` true (section Scan). Test patterns for release 1.3 do not fit release 1.4 and
  must be generated again.
* The flag samples ``lookup_valid`` and ``lookup_ready`` inside the block. ``lookup_valid`` gains
  one load beside the lookup slice. The budgets in the SDC are unchanged, but the flag is a new
  port register (524 against 523), so sign-off chose another register near the mean clock arrival
  as the budgets' reference, 1.7 ps later at SS. Every input path of ``clk`` is read 1.7 ps
  tighter and every output path 1.7 ps looser than in release 1.3 (meco-01).
* Spares left: the top keeps 608 of its 621 spare cells (53 of 54 flops), and the partition all
  506.

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.2 with spare groups in both levels, for metal-only fixes ("Spare
cells" gives the plan, the inventory and the rules for using them). Function, ports, pins,
outline, clocks, port budgets, registers and ``ID`` (0x454D4302) are those of release 1.2. For
integration:

* The base layers change: 506 spare and tie cells in the partition (22 groups) and 621 in the top
  (27 groups) sit on sites that held fill. No cell of release 1.2 moved or changed master, and
  the partition's abstract is the same, so the top's floorplan and the chip's are unaffected.
  A die whose base layers were made for release 1.2 cannot take release 1.3; a die made for
  release 1.3 can take a later fix that uses the spares in new metal masks alone.
* The spare flops' clocks are tied, so the clock trees, insertion and skew are those of release
  1.2. The spares are on no scan chain: chains and test patterns are those of release 1.2.
* Every spare input is tied low and every output is open. The spares add leakage only: 0.06 uW
  in the partition and 0.08 uW in the top at TT. Setup, hold, insertion, skew and drop of both
  levels and of flat timing are within 0.4 ps and 0.01 points of release 1.2's
  (runs/release-1.3.rst), so the tables below still hold.

Release 1.2: revision 2 by ECO
------------------------------

Revision 2 adds the register ``MISS_LEVEL`` (0x0038) and changes ``ID`` to 0x454D4302, so a
driver tells the revisions apart by ``ID``. Ports, pins, outline, clocks, port budgets, rate and
latency are those of release 1.1, and the partition is cp-11 unchanged. "Revision 2 as a
functional ECO" describes the change. For integration:

* The ECO adds 215 cells, 15 of them flops, and removes 51, and moves and resizes no cell of
  release 1.1. The new cells sit in the base layers, so release 1.2 is not a metal-only change:
  a die whose base layers were made for release 1.1 cannot take it.
* Scan chain 0 has 15 more flops (section Scan), and its bits now leave ``scan_out[0]`` true.
  Test patterns for release 1.1 do not fit release 1.2 and must be generated again.
* The 15 new flops share the clock leaf of the miss merge's ``entry_live`` flops, which now has
  49 sinks. Insertion and skew over the hierarchy are those of release 1.1 (section Clocks).

Release 1.1: SRAM clock gates and power
---------------------------------------

Release 1.1 (candidate runs cp-11 and ec-28) clocks each of the 69 SRAMs through a clock gate of
its own, inside the SRAM wrapper (``u_bank_N.u_clock_gate`` in each partition,
``u_tag_ram.u_clock_gate`` and ``u_row_ram_N.u_clock_gate`` in the column). A gate opens in the
cycles in which its SRAM reads or writes, on the SRAM's own ``ce_in``, and ``scan_en`` opens it in
shift. Nothing changes at the ports: function, rate, latency, clock period and port budgets are
those of release 1.0. For integration:

* The gates are ``ICGx8DC_ASAP7_75t_R`` cells beside each SRAM's clock pin, fed one buffer level
  above the flops' leaf buffers, so the SRAMs are clocked with the flops around them. Flat timing
  over both levels counts the SRAM clock pins among the sinks of insertion and skew, and the gates
  themselves not.
* A stock OpenSTA reading the hand-off SDC in shift mode matches sign-off only without the kit
  clock gates' ``when`` conditions (section Hand-off set and constraints); this now also holds for
  the gate of every SRAM.
* Power at TT on the locked workload is 28.3 mW for each partition in cp-11 (73.1 in cp-04), of
  which 16.0 mW is the specification's allowance of 1.0 mW a bank and 5.0 mW the banks' Liberty
  power (49.5 in cp-04, 47.4 of it clock energy). The block takes 138.4 mW in ec-28 (328.9 in
  ec-12). The drops of both levels follow these figures (section Supply, at
  release 1.2).

Outline and pins
----------------

The die is 441.45 x 217.89 um, with its origin at the south-west corner, and the final DEF gives
``DIEAREA ( 0 0 ) ( 441450 217890 )``. The core is 439.29 x 215.73 um, 1.08 um inside the die on
every side (ec-28). The flow writes a level's abstract with each layer that carries shapes
obstructed over the whole die. The final DEF of ec-28 has shapes on M1 to M9, so the chip routes
nothing across the block. Signals are routed on M2 to M7, and M8 and M9 hold the supply grid.

The 596 signal pins sit on the west, north and south edges, and the east edge has none. The top's
abstract of ec-28 is not yet written, so the counts and positions below are read from the final
DEF (ec-28). Positions are pin centres from the south-west corner.

================== ====== ==== ==== ==== ==== ===== ==========================
pins               edge   M4   M5   M6   M7   total centres (um)
================== ====== ==== ==== ==== ==== ===== ==========================
``lookup_*``       west   29   0    21   0    50    y 49.0 to 165.8
``pool_*``         west   164  0    111  0    275   y 49.2 to 168.9
``miss_*``         north  0    18   0    16   34    x 191.3 to 208.5
``fill_*``         north  0    77   0    54   131   x 211.5 to 246.1
``cfg_*``          south  0    52   0    31   83    x 179.5 to 268.9
``scan_*``         south  0    10   0    9    19    x 179.0 to 269.4
clocks             south  0    2    0    0    2     x 220.2 and 224.2
resets             south  0    1    0    1    2     x 195.2 and 201.7
west edge          west   193  0    132  0    325
north edge         north  0    95   0    70   165
south edge         south  0    65   0    41   106
================== ====== ==== ==== ==== ==== ===== ==========================

``cfg_*`` counts the 83 register-port pins without ``cfg_clk`` and ``cfg_rst_n``, which are
counted with the clocks and resets. The west pins are centred on the channel between the west
pair of partitions, through which their buses reach the column. The pin shapes are
0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6 and 0.032 x 0.069 um
on M7.

On the south edge the scan pins are in two groups at the ends of the register-port span:
``scan_in[3:0]`` and ``scan_out[3:0]`` at x 179.0 to 179.4 um, ``scan_in[8:4]`` and
``scan_out[7:4]`` at x 269.0 to 269.4 um. ``scan_out[8]`` is at x 218.7 um and ``scan_en`` at
x 208.5 um (ec-28).

The partition's die is 170.96 x 101.79 um, and its abstract has 380 signal pins and 19 M6 shapes
of each supply. The abstract obstructs M1 to M6 over the whole die and agrees pin by pin, in layer
and position, with the partition's final DEF (cp-11).

.. figure:: images/codebook_partition.png
   :width: 100%
   :alt: Partition layout

   The partition after routing (run cp-11, drawn by ``make readme-picture``), with its sixteen
   banks along the north and south edges and its pins on the east edge.

Clocks
------

======== ===== ================== ========= ==================================================
pin      layer centre (um)        period    tree
======== ===== ================== ========= ==================================================
clk      M5    (224.220, 0)       909 ps    trunk to the die centre, H to the four partition
                                            pins, register tree of the column
cfg_clk  M5    (220.188, 0)       5 ns      small tree in the south of the column
======== ===== ================== ========= ==================================================

``clk`` enters at the middle of the column's south edge, and ``cfg_clk`` 4.03 um west of it
(ec-28). The two clocks are asynchronous to each other. In shift mode both run at 10 ns with
``scan_en`` at 1.

Neighbouring tiles balance their port registers to the insertion of ``clk``. Flat timing on
cp-11 and eco-01 gives these late arrivals from the ``clk`` pin, over all 18,702 flop and macro
clock pins of both levels (clock gates are not sinks), under the committed ``func`` constraints.
Release 1.1 (ec-28, 18,687 pins) differed only at FF, by 0.1 ps in the latest arrival and the
last column.

======= ============ ============ ========= ==================================
corner  earliest     latest       skew      earliest early to latest late
======= ============ ============ ========= ==================================
SS      319.4 ps     380.9 ps     61.5 ps   107.1 ps
FF      194.5 ps     231.0 ps     36.4 ps   64.4 ps
======= ============ ============ ========= ==================================

At SS the earliest sink is the clock pin of bank 12's SRAM in ``u_partition_3`` and the latest a
flop of ``u_result_pack`` in ``u_partition_1``. At FF the earliest is a flop of ``u_result_pack``
in ``u_partition_3`` and the latest one of ``u_config_registers`` in the column. The limits are
600 ps of insertion and 100 ps of skew. The last column also counts the 5% derates of the shared
trunk both ways, which the timing checks remove as common-path pessimism.

``cfg_clk`` reaches 60 flops, those of the register port and of its reset synchronizer, which
form scan chain 8. Its figures come from our timing session in OpenSTA 3.1.0 on ec-28's sign-off
netlist and parasitics with the committed ``func`` constraints, one corner a session. The ECO did
not touch the ``cfg_clk`` tree, and this session was not repeated on eco-01.

======= ====================== ======================
corner  late arrival           early arrival
======= ====================== ======================
SS      72.1 to 72.9 ps        62.2 to 62.8 ps
TT      51.7 to 52.5 ps        44.8 to 45.4 ps
FF      40.5 to 41.4 ps        35.2 to 35.9 ps
======= ====================== ======================

Port budgets
------------

The port budgets count from the mean clock arrival at the registers of the level, behind the
clock tree. Each register's arrival is taken midway between its early and late arrival, and the
mean is over that clock's flops in the level, with the partitions and RAMs left out. The
committed constraints reach it through a reference register, the one nearest the mean at the
corner, which a Tcl file of the sign-off command picks once the tree is built. Minimum delays
are 0, inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF.

=============================== ===================== ========= ============= ===========
ports                           neighbour             clock     ``func`` max  ``shift`` max
=============================== ===================== ========= ============= ===========
``lookup_*``                    sequencer, adjacent   clk       365 ps        4 ns
``pool_*``                      dense tile            clk       410 ps        4 ns
``miss_*``, ``fill_*``          memory NoC, far       clk       500 ps        4 ns
``cfg_*``                       register requester    cfg_clk   2.5 ns        4 ns
``scan_en``, chains 0 to 7      tester                clk       363.6 ps      4 ns
chain 8                         tester                cfg_clk   2 ns          4 ns
=============================== ===================== ========= ============= ===========

Input and output delays are alike. The scan budgets are 40% of the period of the chain's clock.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis, so sign-off times
no path from it. ``cfg_wdata[30:4]`` drive nothing, because no register bit lies there, and
carry no delay. ``rst_n`` and ``cfg_rst_n`` have an input delay of 0 and a bound of one ``clk``
period to their synchronizers (909 ps, 10 ns in ``shift``) with no hold check.

The mean arrival itself comes from the sign-off reports. The reference registers are those that
sign-off chose at each corner, and their arrivals come from our OpenSTA sessions above, which
read the partition's timing view of the same corner at the top.

========================= ======== ================ ================ ================
arrival                   run      SS               TT               FF
========================= ======== ================ ================ ================
top ``clk``, mean         ec-28    327.1            241.6            192.6
top ``clk``, reference    ec-28    303.9 / 350.4    224.2 / 259.0    179.4 / 205.9
``cfg_clk``, mean         ec-28    67.6             48.7             38.3
``cfg_clk``, reference    ec-28    62.5 / 72.5      45.1 / 52.2      35.7 / 41.0
partition, mean           cp-11    198.3            142.3            111.8
partition, reference      cp-11    181.6 / 215.1    130.0 / 154.7    102.0 / 121.5
========================= ======== ================ ================ ================

Arrivals are in ps, and reference rows give the early and the late arrival. eco-01's sign-off
gives the top's ``clk`` means as 327.2, 241.7 and 192.7 ps and the ``cfg_clk`` means as 67.6,
48.7 and 38.4 ps, within 0.1 ps of ec-28's. Its reference arrivals were not read again. The top's port
registers lie within 20.6 ps of the ``clk`` mean at SS and 0.4 ps of the ``cfg_clk`` mean
(ec-28). The partition's ports have 40% of the period each way (363.6 ps in ``func``, 4 ns in
``shift``), which matters only when a partition is timed alone.

A chip timer has neither that Tcl file nor the block's clock arrivals, so the hand-off SDC
resolves each budget into a number from the clock's edge at the port, for each mode and corner
(section Hand-off set and constraints). For example, with ec-28's reference arrivals at SS the
``lookup_*`` input budget becomes 365 + 350.4 = 715.4 ps for ``-max`` and 303.9 ps for ``-min``,
and the ``lookup_ready`` output budget becomes 365 - 350.4 = 14.6 ps and -303.9 ps.

Supply
------

The supply pins are the top's M9 straps: 84 of ``VDD`` and 85 of ``VSS``, each 1.6 um wide and
215.7 um long (y 1.07 to 216.82 um). Each net has a strap every 5.2 um and the two nets alternate
2.6 um apart, with the first ``VSS`` strap centred at x 3.08 um and the first ``VDD`` strap at
x 5.68 um (ec-28).

======== ========================================================================================
layer    top grid (unchanged since ec-12, as in eco-01)
======== ========================================================================================
M1, M2   rails, 0.018 um at 0.54 um
M5, M6   straps of 0.12 um and 0.288 um at 5.4 um, over the column, the pin strip and the channels
M7       0.544 um straps at 10 um, and pairs of them every 2.5 um over the partitions
M8, M9   1.6 um straps at 5.2 um over the whole die, M9 being the pins
======== ========================================================================================

The partitions carry M1 and M2 rails and M5 and M6 straps, and take their supply at their M6
pins from the top's M7.

The drop was signed off with the supply taken from an assumed bump array, one bump of each rail
every 50 um, with 16 um pads. ``VDD`` bumps are at (25 + 50i, 25 + 50j) um and ``VSS`` bumps at
(50 + 50i, 50 + 50j) um from the die's south-west corner. That gives 36 ``VDD`` and 32 ``VSS``
bumps on the die. Each feeds the M9 straps of its net under its pad at eight points 2 um apart,
992 points for ``VDD`` and 864 for ``VSS`` (eco-01, as in ec-12).

================================= ======== ===================== ===================== =======
drop                              run      VDD                   VSS                   limit
================================= ======== ===================== ===================== =======
partition, from its M6 pins       cp-11    0.33% (2.28 mV)       0.34% (2.36 mV)       1%
top, from the bumps               eco-01   0.68% (4.79 mV)       0.50% (3.48 mV)       2%
================================= ======== ===================== ===================== =======

The drops are static, of a 0.7 V supply, with the workload's power at TT: 138.5 mW for the block
(eco-01), of which 28.3 mW is each partition (cp-11). The worst ``VDD`` point of the top is in
``u_partition_2`` at (354.9, 166.5) um and its worst ``VSS`` point at the leaf buffer
``clkbuf_leaf_81_clk`` (238.6, 214.4) um. The partition's worst points of both nets are at its
leaf buffer ``clkbuf_leaf_2_clk``. The two levels add to 1.02% against 3%. In release 1.0 they
were 1.75% and 0.46% (ec-12 and cp-04), at 328.9 mW.

The top's drop depends on where the bumps fall, and the plan fixed only their pitch. A chip whose
bumps lie elsewhere over the block should rerun the top's IR check with the chip's bump points.
``signoff/scripts/bump_sources.py`` writes the sources of the sign-off configuration from the final
DEF, and takes the first bump of each rail with ``--vdd-phase`` and ``--vss-phase``.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each passes a two-flop synchronizer
into its own domain and is then applied synchronously, because no ASAP7 scan flop has an
asynchronous reset. Both clocks must therefore run while a reset is asserted. The minimum lengths
are those of the specification, section Resets.

=========== ======================== ============================ ==============================
reset       pin (ec-28)              minimum assertion            clears
=========== ======================== ============================ ==============================
rst_n       M7, (201.680, 0)         4 ``clk`` cycles             the ``clk`` domain of both
                                                                  levels, then the 256-cycle
                                                                  tag sweep
cfg_rst_n   M5, (195.228, 0)         4 ``cfg_clk`` cycles (20 ns, the ``cfg_clk`` flops and the
                                     22 ``clk`` cycles)           ``clk`` half of the register
                                                                  handshake
=========== ======================== ============================ ==============================

At power-up:

1. Start ``clk`` and ``cfg_clk`` with both resets asserted, and hold each reset for at least its
   minimum length. The memory NoC end of the miss and fill link is reset with ``rst_n``, and the
   register requester with ``cfg_rst_n``.
2. Release the resets, in either order. The register requester may raise ``cfg_req`` in the first
   ``cfg_clk`` cycle after ``cfg_rst_n`` is released. A request made while the core is still in
   reset waits and is then performed.
3. Wait for ``lookup_ready`` and ``fill_ready``. They rise when the tag sweep ends, about 260
   ``clk`` cycles after ``rst_n`` is released (two synchronizer stages in the RTL and the
   256-cycle sweep), and ``STATUS.sweep_busy`` reads 1 until then.
4. Write the slots and load their codebooks (section Loading a table). Both slots are invalid
   after ``rst_n``, so lookups are non-resident until then.

A reset may also be asserted in mid-traffic. The outputs fall at the third ``clk`` edge after
``rst_n`` is asserted, or at the fourth when the first synchronizer stage misses it, because the
reset passes the synchronizer first. A transfer at those edges is lost with the reset, and the
neighbour must drop it too. The behaviour of each port under each reset is given in "Embedding
cache interface", section Resets.

Loading a table
---------------

A table's codebook is 16 subvectors of 256 centroids, so loading one slot takes 4,096 codebook
writes on the fill port. To change the table in a slot:

1. Write the slot register with valid 0.
2. Wait until the last bag that used the slot has left the pooled output.
3. Send the 4,096 codebook writes for that slot.
4. Write the slot register with valid 1 and the new table number.

The row cache needs no invalidate for this, because its tags hold the table number.
Invalidate-all is needed only when rows change in memory.

Scan
----

Both levels have full scan with mux-D flops, and the macros are not on the chains. The flow
stitches the chains after the first global placement, the ECO of release 1.2 stitched its 15 new
flops into chain 0, and the metal-only ECO of release 1.4 its one flop into chain 5. The lengths
below are from the chain reports of meco-01 and cp-11.

===== ======= ========= ==================== =============== ===== ============== ===============
chain clock   top flops continues into       partition flops total scan-in        scan-out
===== ======= ========= ==================== =============== ===== ============== ===============
0     clk     871       partition 0, chain 0 1,471           2,342 ``scan_in[0]`` ``scan_out[0]``
1     clk     856       partition 0, chain 1 1,472           2,328 ``scan_in[1]`` ``scan_out[1]``
2     clk     856       partition 1, chain 0 1,471           2,327 ``scan_in[2]`` ``scan_out[2]``
3     clk     856       partition 1, chain 1 1,472           2,328 ``scan_in[3]`` ``scan_out[3]``
4     clk     856       partition 2, chain 0 1,471           2,327 ``scan_in[4]`` ``scan_out[4]``
5     clk     856       partition 2, chain 1 1,472           2,328 ``scan_in[5]`` ``scan_out[5]``
6     clk     855       partition 3, chain 0 1,471           2,326 ``scan_in[6]`` ``scan_out[6]``
7     clk     856       partition 3, chain 1 1,472           2,328 ``scan_in[7]`` ``scan_out[7]``
8     cfg_clk 60        none                 0               60    ``scan_in[8]`` ``scan_out[8]``
===== ======= ========= ==================== =============== ===== ============== ===============

Top chain ``k`` (0 to 7) runs from ``scan_in[k]`` through its share of the top's ``clk`` flops
into ``scan_in[c]`` of partition ``p = k/2`` (``u_partition_p``), with ``c = k mod 2``. That
partition's chain ``c`` leaves at its ``scan_out[c]``, which the top connects to
``scan_out[k]``. Chain 8 holds the ``cfg_clk`` flops and stays in the top. No chain changes clock,
and none ends on the first stage of a synchronizer.

Shift runs at 100 MHz on both clocks with ``scan_en`` at 1. Each scan flop passes its bit on from
QN, so the bit is inverted once a flop, and chains 2 and 4 (odd lengths) deliver their bits
inverted at ``scan_out``. In release 1.1 chain 0 (2,327 stages) did too, and up to release 1.3
chain 5 (2,327 stages).

Figures that are estimates
--------------------------

The kit's SRAM views (``fakeram7_128x64`` in the partitions, ``fakeram_256x128`` in the column)
are typical only, and serve all corners. These figures rest on them and are estimates:

* timing through the RAMs at all corners, where their arcs carry 10% derates instead of 5%,
  and the partition's timing views, which contain its banks
* clock arrival at the 69 RAM clock pins, so also the earliest ``clk`` sink at SS in the insertion
  table
* power, in which a RAM counts only what its view states, and so the drops of both levels

Hand-off set and constraints
----------------------------

``make handoff`` builds the hand-off set of both levels under ``build/handoff/`` from the checkout
and the installed tools, and then times it back against sign-off. None of it is committed.

=========================== ====================================================================
file (per level)            contents
=========================== ====================================================================
``LEVEL.gds``               final layout, the top's with the partition's in it
``LEVEL.v``                 final netlist without taps and fillers
``LEVEL.spef``              the parasitics that sign-off extracted and timed, one file for SS,
                            TT and FF
``LEVEL.lef``               abstract
``LEVEL_SS.lib``, TT, FF    timing views, one session a corner
``LEVEL_MODE_CORNER.sdc``   constraints of ``func`` and ``shift`` at SS, TT and FF
``MANIFEST``                bytes and sha256 of every file, and the commit (generated)
=========================== ====================================================================

The list is written only when both sign-off runs say PASS and the files that sign-off judged are
unchanged. These are the GDS, the final DEF, the mode SDC, and the partition's abstract and
Liberty, which must also be the files the top was built with.

The committed SDC counts each port budget from the mean clock arrival through the reference
register that the sign-off command's Tcl file picks behind the tree, and integration has
neither. The hand-off SDC holds the constraints as sign-off read them, with each port delay a
number from the clock's edge at the port. The reference register's arrival at the corner (late
for ``-max``, early for ``-min``) is added to input delays and taken off output delays. Arrivals
change with the corner, so each mode has one file a corner. In the files built from the cp-03
and ec-11 copies, the partition's ``-max`` input delay was 563.3 ps at SS and 474.9 ps at FF.
The release run will renew these files, and section Port budgets gives the reference arrivals of
cp-11 and ec-28. Each file also holds the clocks, uncertainties, propagated clocks, derates, case
analysis, exceptions, drivers and loads, and sets on-chip variation.

To time a level as sign-off did:

1. Read the kit's Liberty of the corner for every Vt (at FF the first of the two SIMPLE releases),
   both fakeram views and, at the top, the partition's view of the same corner.
2. Read ``LEVEL.v`` and link.
3. Read the mode's file for the corner, then ``LEVEL.spef``.
4. Turn on recovery, removal and clock gating checks, which no SDC command sets.

``make handoff-check`` does this in OpenSTA for every level, mode and corner. It fails when
worst setup or hold, or the slack of any endpoint of either check, is more than 1 ps from
sign-off's, when an endpoint is timed on one side only, or when a session leaves endpoints
unconstrained. The registers of the register port's crossings are reached by two path groups, that
of their clock and that of the crossing's max delay, and each group's path is compared. The
read-back slacks of the release layouts are given by the release run's record.

Two caveats apply:

* Sign-off times the kit's clock gates without the ``when`` conditions of their clock arcs.
* With the kit's Liberty as shipped, OpenSTA leaves scan-input endpoints unconstrained in
  ``shift``, so that mode must be timed without those conditions. ``make handoff-check`` reads
  the sequential Liberty from a copy without the conditions of the gates' timing arcs. On ec-12's netlist and
  parasitics at SS with the committed ``shift`` constraints, OpenSTA 3.1.0 left 4,932 scan inputs
  unconstrained with the shipped sequential Liberty and none without the conditions.

Sign-off state
--------------

=========== ======================== ===================================== ============ ===========
level       run                      result                                setup at SS  hold at FF
=========== ======================== ===================================== ============ ===========
partition   spares-cp-01             SIGNOFF PASS, ``[frozen]`` judged     +43.5 ps     +5.3 ps
top         meco-01                  SIGNOFF PASS, ``[frozen]`` with       +19.2 ps     +6.3 ps
                                     ``base_layers`` judged
flat        spares-cp-01, meco-01    setup, hold, insertion and skew met   +15.6 ps     +5.3 ps
=========== ======================== ===================================== ============ ===========

Release 1.4 rebuilt every layout from a clean checkout of 4401900 and gave SIGNOFF PASS on the
partition with spares and on the metal ECO's top under ``make signoff`` (the run record of
release 1.4). Release 1.2 rebuilt both layouts and the ECO from clean checkouts of 7d96b87 and 122c6f7 and gave SIGNOFF
PASS on the partition and on the ECO's top under ``make signoff`` and with the release bars, and
``make handoff`` at 122c6f7 read every hand-off SDC back within 1 ps of sign-off at every endpoint
of every mode and corner (the run record of release 1.2). Release 1.1 (7170651) compared worst
slacks and the 100 worst endpoints, and release 1.0 (b79a666) worst slacks alone. Flat timing
runs in OpenSTA, sign-off's timer. The state of sign-off and the rate of the design are also
given in "Embedding cache hand-off note".
