Integration notes
=================

The accelerator has eight embedding caches, one beside each HBM channel pair. Each is one
hardened ``embedding_cache`` holding four copies of the hardened ``codebook_partition``. The plan
gave a die of about 435 x 205 um; the signed-off block (run ec-11, RTL frozen at commit 01a0016)
is 441.72 x 217.35 um. Ports, link rules and registers are given in
"Embedding cache interface", and the design in "Embedding cache specification".

Placement and pins
------------------

* Lookup and pooled output pins are on the west edge, spread over about 120 um, for the sequencer
  and the dense tile.
* Miss and fill pins are on the north edge, for the memory NoC.
* The register port, scan, clocks and resets are on the south edge.
* The block routes signals on M1 to M7 and leaves M8 and M9 to its grid: straps 1.6 um wide at a
  5.2 um pitch, VDD and VSS, across the whole die, which are its supply pins. Its drop (1.75%)
  was signed off with the supply taken from the bump array, one bump per rail every 50 um, VDD at
  (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the block's south-west corner,
  16 um pads. A chip whose bumps fall elsewhere over the block should run the block's IR check
  again with its own bump points (signoff/scripts/bump_sources.py writes them).
* Clock insertion from the ``clk`` pin is 339.5 to 403.3 ps at SS over every flop and macro
  clock pin of both levels (flat timing of cp-03 and ec-11).

Clocks and resets
-----------------

* ``clk`` and ``cfg_clk`` are asynchronous to each other. In shift mode both are driven at 10 ns
  with ``scan_en`` at 1.
* The insertion delay from the ``clk`` pin to every flop and macro is at most 600 ps, and the
  neighbouring tiles are balanced to that latency.
* ``rst_n`` and ``cfg_rst_n`` may be asserted and released at any time, each for at least its
  minimum length (specification, section Resets).
* The memory NoC end of the miss and fill link must be reset with ``rst_n``, and the register
  requester with ``cfg_rst_n``.
* The block's outputs fall a few ``clk`` edges after ``rst_n`` is asserted, because the reset
  passes a synchronizer first ("Embedding cache interface", section Resets). A transfer at those
  edges is lost with the reset, so the neighbour must drop it too.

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

Hand-off
--------

The hand-off set, how it is built and the state of sign-off are given in "Embedding cache
hand-off note".
