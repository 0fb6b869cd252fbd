Embedding cache hand-off note
=============================

The embedding cache is handed to chip integration as one hardened ``embedding_cache`` that holds
four copies of the hardened ``codebook_partition``. Each partition keeps its codebooks in sixteen
``fakeram7_128x64`` banks interleaved on the code's low four bits, in place of the eight 256x64
banks of the earlier plan, whose macro the memory release withdraws. This note compares the rate
of the design as built with the reference-model figure of that 256x64 plan.

Rate against the 256x64 plan
----------------------------

Both designs were run in the rate model (``model/rate.py``, ``make model-rate``) with eight
pooling adders a partition, bags of 8 to 32 rows, uniformly random codes and all hits, five seeds
of 100,000 cycles each. The bench figures are those of the release sign-off reports of both
levels (release 1.0, runs/release-1.0.rst), from the bench's sustained workload (``+test=workload``), where the sign-off
command reads them as ``bench_rows_per_kcycle`` and ``bench_hit_latency_cycles``.

================================================= ================= ============== ==============
design                                            model, rows a     replays a row  bench, rows
                                                  cycle                            per 1,000
                                                                                   cycles
================================================= ================= ============== ==============
256x64 plan, eight banks on ``c[2:0]``            0.4997            1.518          not built
as built, sixteen banks on ``c[3:0]``             0.5000            0.634          498
================================================= ================= ============== ==============

* The adders set the rate in both designs, at 0.5 rows a cycle. Sixteen banks cut the replays to
  less than half, and the two-entry lane buffer absorbed most of them even with eight banks, so the
  rate gains only 0.0003 rows a cycle.
* The bench measured 2,405 rows in 4,828 cycles. Its window runs from the first lookup's transfer
  to the last beat of the last bag, so it holds one pass through the pipeline besides the
  sustained flow.
* The worst hit latency without bank conflict was 8 cycles in the same run, against the bound of
  9. Both release reports give 498 rows per 1,000 cycles and 8 cycles, and the goals check of
  each passes them against the bounds of 450 and 9.

This note and sign-off agree: the rate and the latency above are the figures of the release
sign-off reports, and both meet the specification's bounds. At four adders the model gives
0.2500 rows a cycle for both designs, and the last dimension would be written at edge 10, so the
design is built with eight.

Hand-off set
------------

``make handoff`` collects the hand-off set of both levels under ``build/handoff/``: GDS, final
netlist, the SPEF that sign-off extracted, the abstract and Liberty at SS, TT and FF, and the SDC
of each mode at each corner with every port delay resolved to a number. It writes a generated
list of the files with their sizes, checksums and the commit, and checks that the SDC gives back
sign-off's worst setup and hold, and the slack of every endpoint of sign-off's lists, within
1 ps. None of it is committed. The partition's abstract
and Liberty are the files that the top was built and signed off with. "Integration notes" describes
the set, the pins, the clocks, the budgets and the supply.

Before it times a set, the read-back runs the timer's setup check for unconstrained endpoints,
unclocked registers, combinational loops and generated clocks, and stops on every pin that the
check lists. The one allowance is the clock pin of an idle spare flop, as "Spare cells" defines
it in its section Connections. The flow's own constraints check has the same allowance.

``make check-unclocked-fault`` (part of ``make checks`` at release 1.3) shows both checks failing
on copies of release 1.3's top. The flow's check reads each copy's database, and the read-back
reads its netlist at func and SS on sign-off's parasitics. Each check prints the line in the
table after its own prefix:

============= ===================================================== ====================================
copy          change                                                line printed
============= ===================================================== ====================================
register      CLK of ``u_pool_gather.write_ptr[0]$_DFF_P_`` from     ``not allowed: u_pool_gather.write_ptr[0]$_DFF_P_/CLK``
              its clk leaf onto the tie net ``spare_26_low1``
spare         D of ``spare_26_flop0`` onto a data net, CLK tied      ``spare_26_flop0/CLK is unclocked, and spare_26_flop0 is in use``
spare-clock   CLK of ``spare_26_flop0`` onto the same data net       as for spare
clean         none                                                  ``54 idle spare flops with tied clocks are unclocked``, and it passes
============= ===================================================== ====================================

The first allowance of release 1.3 took every ``spare_*/CLK`` pin. It passed the spare-clock copy,
and failed the spare copy only on the D pin, which the timer lists as an unconstrained endpoint.

Sign-off state
--------------

Release 1.2 is revision 2, taken by a functional ECO into release 1.1's top; its rate and
latency are those of release 1.1 and 1.0 (498 rows per 1,000 cycles and 8 cycles in its sign-off
reports). From a clean checkout of 7d96b87, ``make signoff`` and ``signoff run --release`` gave
SIGNOFF PASS on the partition (cp-11: setup +43.9 ps at SS, hold +5.3 ps at FF, 0.34% of drop)
and on the ECO's top (eco-01: setup +21.0 ps, hold +6.5 ps, 0.68% of drop fed at the bumps).
Flat timing over both levels gives +16.2 ps of setup at SS, +5.3 ps of hold at FF and 61.5 ps of
clock skew. ``make handoff`` at fd7e6bc read the set back at every endpoint within 1 ps.

Release 1.0 was commit b79a666, with the partition at setup +24.5 ps and hold +11.5 ps, the top
at +63.3 ps and +10.3 ps, and the hand-off set of runs cp-04 and ec-12.
