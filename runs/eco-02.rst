eco-02: revision 2 with new loads on a branch of their own (trial)
==================================================================

A trial of the revision-2 ECO on ec-28, release 1.1's routed top, at 408afb7, with
``ECO_ISOLATE_NEW_LOADS=1`` (``make eco-trial``). The cone patch, the synthesized netlist and the
start are eco-01's. It is not released and was signed off only by the frozen and slack checks.

Cause
-----

In eco-01 the patch's repair buffered 7 start nets that had gained new loads, and 46 start pins
ended up behind those buffers. ``load_slew15362`` took five gates of ``_06529_``, the output of
``u_config_port.address[1]``, and ``load_slew15406`` took 17 loads of the reset branch
``net641``. Old paths through those nets changed, and 1,339 setup endpoints at SS lost more than
2 ps against release 1.1.

Change
------

With the setting on, the script gives each start net that gained new loads and kept start loads
one ``BUFx2`` beside its driver ahead of the repair, and moves the new loads onto its net. The
repair then holds every start net that has start loads, so only the new branches are sized and
buffered. The release's layout rule in ``mk/top_eco.mk`` became a make function that both
targets call, and it passes the setting as 0.

From the layout log (the router's timer; sign-off's extraction of the start, placement estimates
for the new nets)::

   eco: _06529_ keeps 6 start loads, 4 new loads behind eco_branch_79
   eco: net641 keeps 18 start loads, 1 new loads behind eco_branch_119
   eco: net3834 keeps 24 start loads, 15 new loads behind eco_branch_120
   eco: 121 start nets branched for their new loads
   eco patch endpoints: worst setup -45.0 ps, worst hold 26.8 ps over 41 pins
   eco patch endpoints after repair: worst setup 29.1 ps, worst hold 23.4 ps
   eco: 488 nets to route again
   eco: 0 start cells moved

``net3834`` is the scan enable of the 15 new flops. The extra buffer costs the patch's endpoints
30 ps of setup before repair (-45.0 against -14.8 ps). The repair inserted 42 buffers, 31 on cone
nets, 10 on nets of its own and 1 on a branch, and none on a start net. repair_design resized 17 cells
and repair_timing one, all of them new, ``eco_branch_120`` among them (to LVT). The detailed router ended with 0 violations and the antenna check
found none.

The release path
----------------

With the setting off, ``make eco-layout`` at 408afb7 and ``ECO_THREADS=4`` wrote a
``6_final.def`` with sha256 5f150690c901eaa4754d048c3aa8c2df510b0d6c0e3aa8d3ce90e9571ce63503,
which is release 1.2's. The netlist, SPEF, chain report and list of removed cells are byte-equal
too. The GDS differs only in the date fields of its library and structure records. ``make -n
eco`` prints the same commands as before the change, with ``ECO_ISOLATE_NEW_LOADS=0`` added and
the continued lines joined.

Results
-------

Sign-off's figures of eco-01 (its release run) and of this trial
(``signoff run ... --only frozen,slack -j 4``), with a copy of the ECO's configuration whose
[files] name the trial's DEF and GDS. Endpoint counts come from ``eco/eco_compare.py`` against
release 1.1's sign-off lists, in the func mode, output ports left out as in eco-01.

========================================== =================== ===================
figure                                     eco-01 (1.2)        eco-02 (trial)
========================================== =================== ===================
setup at SS, worst                         +21.0 ps            +18.2 ps
hold at FF, worst                          +6.5 ps             +6.4 ps
setup at FF / hold at SS, worst            +188.0 / +20.2 ps   +188.2 / +20.2 ps
new endpoints, setup at SS / hold at FF    +25.3 / +23.7 ps    +33.9 / +23.7 ps
setup at SS, losing > 2 ps                 1,339, least +25.3  1,248, least +24.2
setup at SS, losing > 25 ps                123                 49
hold at SS, losing > 2 ps                  36, least +44.4     54, least +44.4
setup at FF, losing > 2 ps                 884, least +238.3   796, least +239.2
hold at FF, losing > 2 ps                  29, least +8.8      33, least +9.0
cells added / removed                      215 / 51            330 / 51
start cells resized / moved                0 / 0               0 / 0
nets rerouted (frozen)                     568                 686
buffers inserted                           48                  163
buffers on start nets                      7                   121 (all branches)
start pins behind a new buffer             46                  1
========================================== =================== ===================

The last start pin behind a new buffer is the scan input of ``u_miss_merge.entry_stale[6]``,
which the stitch moves to the last new flop by design. frozen and slack passed (7 of 7, 36 of
36).

The setting does what it was meant to, but it removes only the large losses. 1,183 of the 1,248
endpoints that lose more than 2 ps lose 2 to 15 ps. In sign-off's extraction 1,711 nets whose
wires are the same as in release 1.1 read more than 1% more capacitance (966 more than 3%),
against 1,640 and 915 in eco-01, which points to coupling with new and rerouted neighbours, and
the setting doesn't touch that. The 267 endpoints behind ``u_lookup_slice.slice_valid`` lose 4.6
to 6.7 ps, and on the path to ``u_pool_gather.bag_entry[15][0]`` no wire changed while every
stage read a little more load. Not every losing path was traced. The
worst setup, ``pool_ready`` into ``u_pool_gather.pool_bag[7]``, fell from +21.0 to +18.2 ps when
its net ``_12825_`` went from 3.70 to 4.11 fF with an unchanged wire. It is still above the goal
of +15 ps.

Hold at FF moves the other way on a few registers of ``config_registers``. Their outputs lost the
old read multiplexer's gates, and their new loads now sit behind one buffer, so they drive less
than in release 1.1. 11 endpoints lose more than 2 ps in this trial alone, the least at
+19.4 ps.

Run times, four threads: ``make eco-trial`` 19 s (layout and GDS), the release path's rebuild
20 s, and the sign-off run 2 min 4 s (frozen 49 s, slack 122 s).

Not run
-------

Only frozen and slack were run on the trial. The equivalence, bench, DRC, routing, antenna,
electrical, clock, power, drop and goal checks were not, and neither were the views, the own
checks or the picture. The flow counts 4,291 um2 of cells against eco-01's 4,283, so the trial
should stay under the area goal of 4,150 um2 at sign-off, but that was not measured. The coupling
losses are not mended here.
