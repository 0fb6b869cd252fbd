Embedding cache hand-off note
=============================

The embedding cache is handed to chip integration as one hardened ``embedding_cache`` that holds
four copies of the hardened ``codebook_partition``. Each partition keeps its codebooks in sixteen
``fakeram7_128x64`` banks interleaved on the code's low four bits, in place of the eight 256x64
banks of the earlier plan, whose macro the memory release withdraws. This note compares the rate
of the design as built with the reference-model figure of that 256x64 plan.

Rate against the 256x64 plan
----------------------------

Both designs were run in the rate model (``model/rate.py``) with eight pooling adders a partition,
bags of 8 to 32 rows, uniformly random codes and all hits, five seeds of 100,000 cycles each. The
bench figure is from its sustained workload (``+test=workload``).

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
* Both figures meet the goal of 450 rows per 1,000 cycles.

The worst hit latency without bank conflict was 8 cycles in the same run, against the bound of 9.
At four adders the model gives 0.2500 rows a cycle for both designs, and the last dimension would
be written at edge 10, so the design is built with eight.

Hand-off set
------------

Every view is built by ``make`` from the checkout and the installed tools, under ``build/``, and
none is committed. The constraints are the committed SDC files under ``constraints/``, one for
each level and mode.

=================== ========================== ==========================
view                partition                  top
=================== ========================== ==========================
GDS                 final stage                final stage
netlist             final stage                final stage
SPEF                final stage                final stage
SDC                 ``func`` and ``shift``     ``func`` and ``shift``
abstract (LEF)      from the final database    from the final database
Liberty             SS, TT and FF              SS, TT and FF
=================== ========================== ==========================

``make gds-LEVEL`` builds a level's GDS, final netlist (``build/LEVEL/6_final.v``) and SPEF
(``6_final.spef``); ``make views`` writes each level's abstract and timing views under
``build/LEVEL/views``, one session a corner, from an SDC without a driving cell. The partition's
views are what the top is built and timed with; the top's are the block's. Every timing figure
through the SRAMs is an estimate, because the SRAM Liberty of the kit is typical only.

Sign-off state
--------------

Both levels are signed off. The partition's whole run (cp-03) gives SIGNOFF PASS with setup
+24.5 ps at SS, hold +12.5 ps at FF and 0.46% of IR drop. The top's whole run (ec-11) gives
SIGNOFF PASS with setup +27.1 ps at SS, hold +2.8 ps at FF and 1.75% of IR drop fed at the bumps.
Flat timing over both levels gives +3.7 ps of setup at SS, +2.8 ps of hold at FF and 63.8 ps of
clock skew. The hand-off views are those of cp-03 and ec-11, and the RTL is frozen at commit
01a0016.
