spares-ec-02: spare groups in the top, clear of the clock wires
===============================================================

The second spare insertion into the top, at a03893d, and release 1.3's top. It repeats
spares-ec-01 with every spare kept 0.1 um clear of the clock nets' wires on M1 and M2, since the
router had moved three gated clock leaves beside new pins there and shifted flat timing's
port-budget reference. The start is eco-01, checked against ``flow/spares.sha256``, and the
partition is spares-cp-01's.

From the plan and the layout log::

   level embedding_cache: 27 groups of 21 spares and 2 tie cells, 2.8577 um2 a group
   spare area 77.16 um2, 1.87% of 4134.63 um2 of standard cells in the start
   clock wires kept clear: 25777 segments on M1 and M2, 0.1 um
   largest distance from a group's flop to another of its cells: 11.2 um
   spares: 27 groups, 621 cells, 54 tie nets
   spares: 0 spare cells shifted by legalisation
   spares: start cells moved 0, resized 0, removed 0
   spares after routing, the flow's extraction: worst setup 7.2 ps, worst hold 7.9 ps

The clearance leaves fewer free runs near the registers, so one group fewer fits the register
port's cover (4 against 5) and a group spreads over up to 11 um. A comparison of the start's
and the final DEF's net sections finds 96 start nets with other wires and no clock net among
them; in spares-ec-01 three were clock nets.

Groups by region and master (``make check-spares``):

============= ====== ===== ===== ==== ===== ====== ===== ===== ====== ===== ===== =====
region        groups AOI22 BUFx4 FAx1 INVx1 NAND2  NOR2  OAI22 SDFHx1 TIELO XNOR2 XOR2
============= ====== ===== ===== ==== ===== ====== ===== ===== ====== ===== ===== =====
miss_merge    6      12    12    6    24    18     18    12    12     12    6     6
tag_compare   9      18    18    9    36    27     27    18    18     18    9     9
lookup_queue  3      6     6     3    12    9      9     6     6      6     3     3
register_port 4      8     8     4    16    12     12    8     8      8     4     4
spread        5      10    10    5    20    15     15    10    10     10    5     5
============= ====== ===== ===== ==== ===== ====== ===== ===== ====== ===== ===== =====

Sign-off
--------

``signoff run signoff/embedding_cache_spare.toml -j 6`` into a folder of its own, after
spares-cp-01's run (1,614 s, beside the release run's flows)::

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 54 changes
   SIGNOFF PASS embedding_cache_spare: 31 passed; not applicable: antenna, rebuilt, faults

[frozen] gives 621 cells added, 0 removed, 0 resized, 0 moved and 150 nets rerouted (the 54 tie
nets and 96 start nets).

============================ ============== ============== ============== ==============
figure                       eco-01 (1.2)   spares-ec-01   spares-ec-02   goal
============================ ============== ============== ============== ==============
setup at SS                  +21.0 ps       +21.0 ps       +21.0 ps       +19.0 ps
hold at FF                   +6.5 ps        +6.5 ps        +6.5 ps        +5 ps
hold at SS                   +20.2 ps       +20.2 ps       +20.1 ps
power at TT, workload        138.476 mW     138.481 mW     138.481 mW     160 mW
leakage at TT                0.68099 mW     0.68107 mW     0.68107 mW
cell area                    4,134.6 um2    4,214.6 um2    4,211.8 um2    4,220 um2
placed cells                 21,918         22,562         22,539
wire length                  477,965 um     478,460 um     478,613 um
clock insertion, skew        327.2, 35.5    327.2, 35.5    327.2, 35.5 ps
drop                         0.68%          0.68%          0.68%          2%
flat setup at SS             +16.2 ps       +14.1 ps       +16.2 ps       +15 ps
============================ ============== ============== ============== ==============

The flat figure of spares-ec-02 is from a session of ours on this layout with sign-off's
extraction (``--only parasitics``) and spares-cp-01's sign-off outputs, in func mode at SS; the
release run's ``make flat-timing`` gives all four modes and corners (runs/release-1.3.rst).

The picture ``doc/images/spares_embedding_cache.png`` is drawn from this layout.
