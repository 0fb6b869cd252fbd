Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Rows R1 to R13 are the faults found, and S1 to S3 come from a second review of the fixed
plan. Every fix is in "Embedding cache specification" and "Embedding cache interface". The bench
runs are named by their ``+test`` argument. None of the tests or runs below has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A miss closing bag 7 is accepted, and a hit of bag 8 follows a cycle later while the queue
       is still empty. The hit overtakes the miss and is summed into bag 7.
     - high
     - Every accepted lookup takes an in-order slot in ``lookup_queue``, which is passed through
       only while no older lookup waits.
     - ``+test=review`` (miss, then back-to-back hits across a bag boundary), ``+test=random``
   * - R2
     - In a burst of hits the lanes take a centroid every two cycles, so row k reaches the adders
       at edge 8+k, beyond 9 cycles.
     - high
     - ``lookup_ready`` follows the lanes' credits, so an accepted row never queues.
     - ``+test=workload`` (``hit_latency_cycles`` over its conflict-free hits, at most 9)
   * - R3
     - After the warm-up misses every queued lookup read the tag RAM twice, so at most one left
       every three cycles and the rate fell to 0.33.
     - high
     - The macros are read once for each lookup. Hits keep their row in their slot, fills write
       every waiting slot, and the head leaves one a cycle.
     - ``+test=workload`` (from an empty cache, ``rows_per_kcycle`` at least 450)
   * - R4
     - With the 24-bit tag as merge key, rows 0x0000101 and 0x0000102 of one table share a tag,
       so the second joins the first's entry and takes the wrong codes.
     - high
     - The merge key is the full ``{table, row}``.
     - ``+test=review`` (two misses with equal tags in different sets in flight together)
   * - R5
     - The replay counter sits at the top, but no partition port carries replays.
     - medium
     - Partition output ``status_replays``, summed at the top into ``REPLAY_COUNT``.
     - ``+test=review`` (forced conflicts, counter read against the model)
   * - R6
     - ``rst_n`` with misses outstanding. The owed fills pair with new misses after the sweep and
       cache wrong rows, or block the fill port.
     - high
     - The miss and fill link is reset with ``rst_n``. A fill with no miss outstanding is
       accepted, dropped and flagged.
     - ``+test=resets`` (16 misses outstanding, then a stray fill)
   * - R7
     - ``rst_n`` during a register transfer clears the acknowledge after one cycle, so a transfer
       can complete from logic in reset, or be served twice.
     - high
     - The ``clk`` half of the handshake is reset by ``cfg_rst_n``. Under ``rst_n`` a new request
       waits, and a raised acknowledge holds until ``cfg_req`` falls.
     - ``+test=resets`` (each phase, then an access in the first cycle after)
   * - R8
     - Invalidate-all with misses outstanding. A fill requested before the invalidate is cached
       after it and served to later lookups.
     - medium
     - Invalidate marks live entries stale. Their fills serve only the lookups already waiting,
       are not cached, and take no new miss.
     - ``+test=review`` (invalidate with 16 misses outstanding)
   * - R9
     - The fill's two-cycle tag update stalls an accepted hit to edge 10.
     - medium
     - The fill writer takes its cycles as gaps in acceptance. The same-set hazard is checked in
       the cycle-by-cycle model.
     - pipeline model, ``+test=review`` (hits in every cycle around a fill)
   * - R10
     - A 62 um column is 55% full with the five macros alone and over 70% with the top's flops.
     - high
     - Column about 87 um, sized from the top's flop count, on a die about 435 x 205 um.
     - first synthesis area, top placement run (column utilization)
   * - R11
     - Macro pins are on the left long side, not a short one, so a 62 um column cannot hold the
       pin channels and the strips for the partition pins.
     - high
     - Macros upright, MX in the south tier and R0 in the north, with a macro-free strip along
       each side of the column. Banks in mirrored pairs sharing pin channels.
     - top placement run (congestion map of the column), partition placement run (bank pin
       channels)
   * - R12
     - Macro clock pins joined after the tree is built. 25 fF each slows a balanced leaf by about
       40 ps and nears the slew limit.
     - high
     - Every macro clock pin is a sink of the register tree from the start.
     - top clock-tree run (insertion and skew over all 69 macro pins and every flop, flat)
   * - R13
     - Latency counted to the first adder stage. Dimensions 2 and 3 are written a cycle later, so
       the one-cycle reserve is not there.
     - medium
     - Latency is counted to the last accumulator write. The west slice drives the macros
       directly and one link register is removed, so the write is at edge 8.
     - ``+test=workload`` (``hit_latency_cycles``), the specification's pipeline table
   * - S1
     - Address and data may change up to 2.5 ns after the ``cfg_clk`` edge, but the request
       crosses into ``clk`` with no ``cfg_clk`` register ahead of it. A write can sample the
       address and data before they arrive.
     - high
     - ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are registered in ``cfg_clk``
       flops at the port, and the crossing starts from them. The address and data paths into
       ``clk`` are bounded to one ``clk`` period.
     - ``+test=review`` (late address and data), the crossing constraints
   * - S2
     - The top's IR analysis sees no load from the partitions, so the drop in M8, M9 and the vias
       caused by partition current is counted at neither level.
     - medium
     - Each partition abstract gets its full power in the top's IR run (its own sign-off power,
       16 mW of banks plus its cells' workload power), drawn at its M6 supply pins.
     - the top's sign-off IR check
   * - S3
     - ``code_`` and ``result_`` as valid/ready pairs registered on both sides lose rows when a
       partition's queue fills, because the top's copy of ready lags.
     - high
     - Both are credit links. The receiver takes every valid cycle and returns a registered
       credit pulse, and the buffers cover the round trip (``code_queue`` 8 rows,
       ``pool_gather`` 4 results a partition).
     - ``+test=review`` (partition backpressure), ``+test=random``
