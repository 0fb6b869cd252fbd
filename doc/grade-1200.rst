1.2 GHz grade: plan of changes
==============================

The 1.2 GHz grade is revision 3 at a 0.833 ns clock, built anew from RTL as a drop-in for the
1.1 GHz part of release 1.4. Function, registers, ``ID`` (0x454D4303), ports, pins, outline,
port budgets and corners stay as they are, and every port changes in the same cycle as in
release 1.4. This note lists the paths that missed at 0.833 ns, their causes and the changes,
and shows that the ports see the same cycles.

Where the time went
-------------------

We synthesized revision 3 against the grade's constraints and took both levels through the clock
tree (run record g1200-01, "revision 3 at 0.833 ns, release 1.4's flow"). The worst endpoints at
SS after the tree's repair:

=====  ===============================================================  ===========  ===================
class  path                                                             worst slack  cause
=====  ===============================================================  ===========  ===================
P1     ``total_lead``, ``head_data`` to ``stage_sum`` (adder stage 1)   -54.6 ps     clock: late launch
T1     ``u_tag_ram`` read data to ``code_dispatch.code_index``          -56.1 ps     clock: late RAM
T2     partition ``scan_out`` to top ``scan_out`` ports                 -55.9 ps     port budget
T3     ``pool_data`` flops to the ``pool_data`` ports                   -41.4 ps     gated clock, distance
T4     ``pool_ready`` to the pooled output's data gate enable           -20.9 ps     gate setup, early gate
=====  ===============================================================  ===========  ===================

The partition had 31 failing endpoints, all in the adders; the top had 69. No miss-merge,
replay-arbiter or lookup-queue path came within 5 ps.

Changes
-------

P1, clock plan (partition)
   The flow hangs each bank's clock gate on the tree net two buffer levels above the flops.
   Eight ``ICGx8DC`` gates landed on one such net (``clknet_leaf_0_clk``: 14 loads, 84 fF,
   105 ps of slew), and the flops below it launched 60 to 90 ps after the rest (295.4 ps
   against 205.5 ps at the capture flop of ``stage_sum[27]``). Each gate now gets a buffer of
   its own beside the net's driver (``flow/g1200/clock_lib.tcl``), so the tree net carries a
   small input for each gate. In g1200-02 the partition's worst setup after the tree was
   +26.2 ps with the RTL unchanged. Repair may also size scan flops up (``SDFHx2`` to ``x4``),
   since ``total_lead[3]`` drove 20 loads from an ``SDFHx1``.

T1, clock plan (top)
   In g1200-01 the tag RAM's gate hung on a leaf net of 22 loads and took 90 ps, and with its own
   feed buffer (g1200-02) the RAM was still clocked 50 ps after the capture flops (347 against
   297 ps at SS, a 33.5 ps miss). Its read data runs
   through the tag compare and the hit select into ``code_index`` in the same cycle, which the
   architecture requires. Its inputs had 175 ps to spare. The tag RAM's gate hangs one level
   higher, behind a ``BUFx12`` feed buffer, so the RAM is clocked before the flops on purpose.

T2, port budgets (both levels)
   The partition's ``scan_out`` pins drive the top's ``scan_out`` ports with no register between,
   and those ports keep 40% of the period for the tester. The partition's ``scan_out`` budget
   becomes 60% outside, 40% inside (its own configuration and constraints). No other partition
   port came within 20 ps at the top.

T3, clock plan (top)
   ``pool_data`` sits behind its data clock gate, whose branch came 57 ps after the ungated flops,
   and its wires run about 190 um through the west channel to the pins, which the frozen pins
   fix. The gate hangs one buffer level higher, which takes one leaf buffer (about 45 ps at SS)
   and the slower input slew of the gate out of the register's clock: in g1200-04 the register's
   late arrival was 269 ps against 354 ps in g1200-01, and the outputs went from -41.4 ps to
   +32.3 ps. The outputs gained less than the clock moved, because g1200-01's worst output had
   the tree's repair behind it, while the raised gate left their wires unrepaired.

T4, RTL (top, ``pool_gather``)
   ``pool_ready`` enters from the west pin and reached the data gate's enable, whose setup
   (55 ps) counts against the gate's early clock pin. With T3 the gate comes earlier still.
   The gate's enable becomes ``load_if_ready | start_if_held``, which holds ``load`` for either
   value of ``pool_ready``, and the register holds its value unless it loads:
   ``pool_data <= pool_ready ? data_if_ready : data_if_held``, each arm a choice between the
   head beat and the register's own value, built from registers alone. ``pool_bag`` takes the
   same form, and so do the bag read pointer's increment and the four head releases (which clear
   the entry flags, step the read pointers and return the result credits). The arms are kept
   nets, because synthesis otherwise rebuilt the enable with ``pool_ready`` five gates deep
   (g1200-04: -59.6 ps into ``pool_data``); kept, ``pool_ready`` is one multiplexer from each
   data pin (g1200-05: +3.9 ps after the tree). In g1200-06 ``pool_ready`` still reached
   ``bag_read_ptr`` through the increment's carry chain (-24.2 ps), hence the pointer's arms.

Spare groups
   The grade places the spare plan's groups with the placement, ahead of the clock tree
   (``flow/g1200/spares.tcl``), by the same plan and rules as release 1.3 (Spare cells).

Cycles at the ports
-------------------

The table and the claims below hold with ``scan_en`` at 0. In shift the gate is forced open and
the register takes its scan input, so the data path's hold choice does not matter there. Only
``pool_gather`` changes. Its registers load in exactly the cycles in which they loaded
before, so every port keeps its cycle. With ``load = pool_ready ? load_if_ready :
start_if_held``, as in revision 3:

============  ==============  ===============  ===============  ===================  ==================
pool_ready    load_if_ready   start_if_held    load (rev. 3)    data gate open       ``pool_data`` next
============  ==============  ===============  ===============  ===================  ==================
1             1               any              1                yes                  head beat
1             0               0                0                no                   held (no clock)
0             any             1                1                yes                  head beat
0             1               0                0                yes                  held
0             0               0                0                no                   held (no clock)
============  ==============  ===============  ===============  ===================  ==================

``start_if_held`` implies ``start_if_ready`` and so ``load_if_ready``, so the row with
``pool_ready`` high, ``load_if_ready`` low and ``start_if_held`` high cannot occur, and the gate's
``start_if_held`` term is redundant (kept for reading). ``pool_bag`` follows the same table with
``start_if_ready`` in place of ``load_if_ready`` and revision 3's ``start`` in place of ``load``;
it has no gate.
``pool_data`` takes the head beat exactly when revision 3's ``load`` is set, and otherwise keeps
its value, whether or not the gate opens. ``pool_bag`` takes ``bag_entry[bag_read_ptr]`` exactly
when revision 3's ``start`` is set, ``bag_read_ptr`` steps exactly then, and each head release is
revision 3's ``load & (beat_select == p)`` for either value of ``pool_ready``. ``pool_valid``,
``pool_beat``, ``bag_popped`` and the bag write pointer are unchanged. ``pool_data`` and
``pool_bag`` have no reset, the pointer keeps its reset, and the scan swap treats the rebuilt
registers as any other.

Checks of the change
--------------------

- A proof that the grade's ``pool_gather`` equals revision 3's at every port and in every cycle,
  both ways from any power-up and from a reset, with ``scan_en`` at 0; the same proof tells three
  mutants apart and finds the expected difference with ``scan_en`` free; and both modules run side
  by side in one four-state simulation with back-pressure patterns, resets mid-bag and inputs
  outside the protocol (``make GRADE=1200 check-grade-pair``).
- The locked bench, with revision 3's bench patch, on the grade's RTL at both levels, with
  coverage and the sign-off mutant draw.
- Hand-made mutants of the changed logic that the bench must kill (``make GRADE=1200
  grade-mutants``).
- Equivalence of each level's netlist with the grade's RTL in sign-off, and the X check, scan
  shift and crossing checks on the grade's layouts.

Costs
-----

- Area. Synthesized alone for area (RVT at SS, every register kept), ``pool_gather`` grows from
  4,485 cells and 926.2 um2 to 5,567 cells and 1,009.3 um2 (the kept arms and 256 hold
  multiplexers). The top's column stays at 1,674 sites.
- Power. The data gate now opens in stalled cycles while ``pool_valid`` is set, and clocks 256
  registers that hold. The locked power workload holds ``pool_ready`` high, so sign-off's power
  figure does not show this; under back-pressure the gate's activity rises.
