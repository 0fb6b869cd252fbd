Spare cells
===========

From release 1.3 both levels carry spare groups in their base layers, so that a late function fix
can be made in new metal masks alone. The groups were put into the free sites of release 1.2's
routed levels as a placement ECO: no cell of release 1.2 moved or changed master, and only the
tie nets of the spares were routed. The partition with spares is the one that the top with spares
holds. Run records: spares-cp-01 (partition) and spares-ec-02 (top; spares-ec-01 was its first
try).

The group
---------

Every group holds the same 23 cells, all RVT (the lowest leakage that the flow allows) at the
smallest drive that the flow allows. The mix follows revision 2's cone, whose 152 gates were 45
inverters, 9 NAND2, 1 NOR2, 54 AND-OR and OR-AND gates of several kinds, 32 AND and OR gates and
11 full adders, with 15 flops (eco-01's cone patch). A late fix of the control logic (a missing qualifier, a wrong
compare, a counter or state bit) needs the same kinds on a smaller scale.

=================== ===== ==========================================================================
master              count reason
=================== ===== ==========================================================================
INVx1_ASAP7_75t_R   4     the commonest cell of the cone; an inverter also turns a spare NAND or NOR
                          into AND or OR
BUFx4_ASAP7_75t_R   2     drives a new net across a unit, or isolates a new load from a start net
NAND2x1_ASAP7_75t_R 3     general logic, and the qualifier of a decode
NOR2x1_ASAP7_75t_R  3     general logic
AOI22x1_ASAP7_75t_R 2     a two-way select or an AND-OR term in one cell, as the cone's AO and OA
                          gates
OAI22x1_ASAP7_75t_R 2     the OR-AND form of the same
XOR2x1_ASAP7_75t_R  1     compare and parity
XNOR2x1_ASAP7_75t_R 1     equality compare of a tag or pointer bit
FAx1_ASAP7_75t_R    1     a counter or an adder bit, as the cone's population count used
SDFHx1_ASAP7_75t_R  2     a new state bit; the scan flop that every register of the design is built
                          from, with an inverted output
TIELOx1_ASAP7_75t_R 2     ties the group's inputs, about 25 each
=================== ===== ==========================================================================

A group is 2.86 um2. It serves one local fix of up to about 20 gates and two flops. A change of
revision 2's size would need eight groups and is not a metal-only fix.

Placement
---------

Groups are placed by ``flow/scripts/spare_plan.py`` from ``flow/spares.toml``, on release 1.2's
final DEF of each level:

* By the control units. The register of a unit that lies furthest from every spare flop gets a
  group at the centre of the registers near it, until every register of the unit has a spare flop
  within the cover distance (12 um in the partition, 13 um in the top). The units are the bank
  arbiter, the return crossbar's select (the arbiter's grants and the result packer's control
  registers, since the crossbar has no registers of its own) and the pooling lanes' control
  registers in the partition, and the miss merge, the tag compare (``u_tag_pipeline``), the
  lookup queue and the register port (``u_config_port`` and ``u_config_registers``) in the top.
* Over the rest of the logic area, on a grid of 16 um (partition) and 22 um (top), wherever at
  least 40 cells lie within a quarter pitch and no group is nearer than 0.7 pitch.
* Each cell goes to the nearest free run of sites, fillers counting as free, outside the keep-out.
  The keep-out is every macro with a 2 um halo (the flow's halo is 1 um), every placement
  blockage (the pin channels of the RAM pairs, the top's routing channels between the partitions
  and its west strip) and the partition's pin strip along its east edge (12 um). The placer then
  legalises with every start cell locked; it moved no spare in either level.
* In the top, no spare comes within 0.1 um of a clock net's wire on M1 or M2. Without that
  clearance (spares-ec-01) the router moved the wires of three gated clock leaves beside new
  pins, and flat timing's port-budget reference pin moved with them, which cost the ``pool_ready``
  input 2.1 ps. The clearance spreads a group's cells over up to 11 um in the top, against 4 um
  in the partition, where no clock wire moved.

.. figure:: images/spares_embedding_cache.png
   :width: 100%
   :alt: Spare cells of release 1.3

   The top of release 1.3 with its 27 spare groups highlighted (run spares-ec-02, drawn by ``make
   spare-pictures``), by the miss merge, the tag compare, the lookup queue and the register port in
   the central column.

.. figure:: images/spares_codebook_partition.png
   :width: 100%
   :alt: Spare cells of the partition

   The partition of release 1.3 with its 22 spare groups highlighted (run spares-cp-01).

The spare area is about 2% of each level's cell area. At that share every control register has a
spare flop within 13 um, and the rest of the logic area has a group on a grid of 16 um
(partition) or 22 um (top). It costs no die area, since the sites held fill, and 0.4 points of
core utilisation in the partition and 0.1 in the top. The figures below are measured on the final layouts
by ``make check-spares`` (distances between cell origins):

=================== ========= ============== ================ ================================
level               groups    spare area     share of cells   largest distance to a spare flop
=================== ========= ============== ================ ================================
codebook_partition  22        62.87 um2      1.97%            11.3 um (lane control)
embedding_cache     27        77.16 um2      1.87%            12.9 um (tag compare, lookup queue)
=================== ========= ============== ================ ================================

================== ===================== ====== ============================================
level              region                groups largest distance to a spare flop
================== ===================== ====== ============================================
codebook_partition bank arbiter          8      7.3 um over 80 registers
codebook_partition crossbar select       1      9.8 um over 85 registers
codebook_partition lane control          0      11.3 um over 52 registers, from nearby groups
codebook_partition spread                13
embedding_cache    miss merge            6      11.2 um over 684 registers
embedding_cache    tag compare           9      12.9 um over 587 registers
embedding_cache    lookup queue          3      12.9 um over 2,206 registers
embedding_cache    register port         4      10.8 um over 323 registers
embedding_cache    spread                5
================== ===================== ====== ============================================

The lane control registers are all within reach of groups placed for the arbiter and the grid,
so none was placed for them alone.

Connections
-----------

* Every input of a spare is tied low by one of the group's two tie cells. Outputs are open.
* The spare flops' clock pins are tied low with the other inputs, so the clock tree is that of
  release 1.2 and [frozen] keeps it. The cost falls on the later ECO: a spare flop that is put to
  use must be joined to a clock leaf of its domain, which adds one sink (about 0.6 fF and the
  wire to it) to that leaf and a few picoseconds to its arrival, and that ECO's [frozen] table
  must except the new sink from ``clock_tree``. A leaf near the group is within a few microns,
  since the tree reaches every register of the units.
* The spare flops are on no scan chain. A flop that an ECO uses is not scanned unless the ECO
  stitches it in, which changes the chain's length and the test patterns.
* The timer sees the 44 spare flops of the partition and the 54 of the top as unclocked. The
  constraints checks of the flow and of the hand-off read-back allow an unclocked clock pin only
  on an idle spare flop, one whose inputs (CLK, D, SE and SI) are all on its group's tie nets. A
  spare flop that an ECO uses must be clocked, so both checks fail on it while it is unclocked,
  whichever of its inputs left the tie nets.

Names
-----

Spare cells are ``spare_G_KINDN`` (``spare_7_nand2``), tie cells ``spare_G_tieN`` and tie nets
``spare_G_lowN``, with G the group's number. Every [frozen] table from release 1.3 on can name
them all as ``spare_*``.

Using the spares
----------------

A metal-only ECO on release 1.3:

* starts from the routed database of the level and checks the start against its checksums, as
  ``flow/spares.sha256`` does for release 1.2 (``eco/rev3/start.sha256`` for revision 3);
* takes cells of the nearest group that has the kinds needed, moves each used input from its tie
  net to the new net and connects the used outputs, and leaves every cell in place;
* keeps at least two unused cells of a kind in a group where it can, so that a second fix finds
  them (a group holds only two AOI22, OAI22, BUFx4 and SDFH cells, so using one leaves one);
* routes only the nets whose pins changed. An incremental route of those nets is not enough,
  because the detailed router rips up neighbours to mend its own spacing errors (two in
  revision 3's first trial). The changed nets are routed in a scratch session read from the DEF,
  in which every other net is special and its wire is turned into fixed special shapes, and their
  wiring is spliced into the patched DEF;
* keeps the wire of a clock leaf that gains a sink, and routes only a branch from the leaf's
  driver to the new sink. Routing the whole leaf again moved another sink's arrival by 6 ps and
  took hold at a scan input of that leaf from +9.0 to +3.7 ps (flow's extraction);
* stitches a used flop into the nearest chain, from a neighbouring chain flop's output, and
  feeds the next flop's scan input from it;
* is signed off with ``base_layers`` in the [frozen] keep list, which then proves that no cell
  and no fill changed, and with ``clock_tree`` excepted, by full name, only for the spare flops
  put on a clock;
* lists an unused output of a used spare, or a tie net that lost all its loads, under [[allow]]
  if sign-off asks for it, naming those cells alone (revision 3 needed none).

Revision 3
----------

Revision 3 adds ``STATUS[2]`` ``lookup_stall`` and makes ``ID`` 0x454D4303 ("Embedding cache
interface", Lookup stall). It is made in the top of release 1.3 from 13 spare cells in four
groups (``eco/rev3/plan.tcl``). Every net named below except the ``rev3_*`` nets is already in
release 1.3's netlist. Register outputs are QN, so a flop's D is its next state and its QN the
inverse of its value.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - group
     - cells
     - function
     - joins
   * - 26 (spread)
     - SDFHx1, INVx1, AOI22x1, NOR2x1, BUFx4
     - the flag, whose next state is ``rst_n & (valid & ~ready | flag & keep)``, and a buffer for
       the long read line
     - ``net1402`` (lookup_valid), ``_06735_`` (~lookup_ready), ``net2668`` (~rst_n)
   * - 18 (register port)
     - NOR2x1 x2, NAND2x1, BUFx4
     - ``keep``, which is 0 when a write with ``write_data[2]`` set to STATUS is performed,
       buffered to group 26
     - ``_13340_`` (~perform), ``_06814_``, ``_13335_``, ``_03552_``
   * - 20 (register port)
     - OAI22x1, INVx1
     - ``read_data[2]`` loads the flag when STATUS is read, into the existing OAI22
       ``eco__21931_``
     - ``eco__13200_``, ``eco__13234_``
   * - 6 (tag compare)
     - INVx1, NAND2x1
     - ``read_data[0]`` loads 1 when ID is read, into the existing OR2 ``eco__21915_``
     - ``eco__13215_``, ``net15370`` (~ID selected)

The flag's flop is ``spare_26_flop0``, 0.7 um from ``clkbuf_leaf_39_clk``. Its clock is that
leaf, whose sinks include lookup-slice registers, so its arrival lies in sign-off's window for
registers on port paths. Its scan enable is the local ``net4030`` and it sits in chain 5 between
``u_pool_gather.write_ptr[0]`` and ``u_pool_gather.g_partition[1].g_entry[0].data[134]``, so chain
5 holds 856 flops. The lookup inputs reach group 26 from wires that pass within 15 um of it, and
the clear and the read path cross the 114 um between groups 18, 20 and 26 once each, driven by a
BUFx4. The ID bit reuses the decoded address net that revision 2's read multiplexer already has.

Inventory after revision 3
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-spares`` counts the used cells on the final top (run meco-01):

======== ===================== =============================================
group    region                used
======== ===================== =============================================
6        tag_compare           INVx1, NAND2x1
18       register_port         BUFx4, NAND2x1, NOR2x1 x2
20       register_port         INVx1, OAI22x1
26       spread                AOI22x1, BUFx4, INVx1, NOR2x1, SDFHx1
======== ===================== =============================================

The top keeps 608 idle spare cells of 621 (53 of 54 flops), and the partition all 506. Group 26
keeps one SDFHx1, one AOI22x1 and one BUFx4, group 18 one NOR2x1 and one BUFx4.
