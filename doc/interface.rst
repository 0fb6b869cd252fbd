Embedding cache interface
=========================

The embedding cache has four ``clk`` interfaces (lookup, pooled output, miss and fill) and a
register port on ``cfg_clk``. The design behind them is described in "Embedding cache
specification".

Top ports
---------

The ports of ``embedding_cache``, in the order of the module header:

=============== ==== ===== ========= ===== ==========================================================
port            dir  width clock     side  meaning
=============== ==== ===== ========= ===== ==========================================================
clk             in   1               south core clock, 0.909 ns (0.833 ns in the 1.2 GHz grade)
rst_n           in   1     async     south core reset, active low
cfg_clk         in   1               south register port clock, 5 ns, asynchronous to ``clk``
cfg_rst_n       in   1     async     south register port reset, active low
lookup_valid    in   1     clk       west
lookup_ready    out  1     clk       west  registered, never depends on ``lookup_valid``
lookup_table    in   4     clk       west  table number
lookup_row      in   28    clk       west  row number
lookup_bag      in   15    clk       west  bag number, used only from a bag's last lookup
lookup_last     in   1     clk       west  last row of the bag
pool_valid      out  1     clk       west
pool_ready      in   1     clk       west
pool_data       out  256   clk       west  BF16, beat ``p`` holds dimension ``16p+j`` in ``[16j+15:16j]``
pool_bag        out  15    clk       west  ``lookup_bag`` of the bag's last lookup
pool_beat       out  2     clk       west  beat number ``p``
miss_valid      out  1     clk       north
miss_ready      in   1     clk       north
miss_table      out  4     clk       north table of the missing row
miss_row        out  28    clk       north missing row
fill_valid      in   1     clk       north
fill_ready      out  1     clk       north registered, never depends on ``fill_valid``
fill_data       in   128   clk       north row or codebook write
fill_codebook   in   1     clk       north 1 for a codebook write, 0 for a row fill
cfg_req         in   1     cfg_clk   south request
cfg_write       in   1     cfg_clk   south 1 write, 0 read
cfg_addr        in   16    cfg_clk   south byte address
cfg_wdata       in   32    cfg_clk   south write data
cfg_ack         out  1     cfg_clk   south acknowledge
cfg_rdata       out  32    cfg_clk   south read data, valid while ``cfg_ack`` is high
scan_en         in   1     both      south scan shift enable
scan_in         in   9     both      south bits 0 to 7 on ``clk``, bit 8 on ``cfg_clk``
scan_out        out  9     both      south bits 0 to 7 on ``clk``, bit 8 on ``cfg_clk``
=============== ==== ===== ========= ===== ==========================================================

The external delays are the specification's port budgets. They count from the mean clock arrival
at the block's registers, and every minimum is 0. Every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output drives 5 fF.

====================== ========================== =========================================
neighbour              ports                      input and output delay
====================== ========================== =========================================
sequencer, adjacent    ``lookup_*``               365 ps
dense tile             ``pool_*``                 410 ps
memory NoC, far        ``miss_*``, ``fill_*``     500 ps
register port          ``cfg_*``                  2.5 ns
scan                   ``scan_*``                 40% of the period of the chain's clock
====================== ========================== =========================================

Valid and ready
---------------

A transfer happens at a rising ``clk`` edge where valid and ready are both 1. The block holds
``pool_valid``, ``miss_valid`` and their payloads stable until they are transferred. Reset is the
only exception (see Resets). The block never needs an input to hold, so a sender may drop valid
or change the payload in any cycle without a transfer. ``lookup_ready`` and
``fill_ready`` are registers and never depend on the same cycle's valid. Neither is raised while
the logic behind it is in reset.

Lookups
-------

A lookup is transferred with its table, row, bag and last flag. Bags are formed in request order
as given in the specification, section Pooling arithmetic, and only the bag number of a bag's last
lookup is used.

``lookup_ready`` is low in these cases:

* while ``rst_n`` is asserted and during the 256-cycle tag sweep that follows it
* after an invalidate-all is performed at edge I, for every transfer from I+2 until its 256-cycle
  sweep ends (the sweep may first wait for the fill writer)
* for the transfers at F+2 and F+3 after every row fill that claims a miss request, where F is
  the fill's transfer (stale fills included, stray fills excluded)
* when 16 queue slots, 16 merge entries or 16 bags, each counted from the transfer of its last
  lookup until its beat 0 is presented, would not cover one more lookup beyond those in flight,
  counted one cycle late
* when dispatch is short of code credits for the rows accepted and not yet dispatched, unless a
  miss is waiting in the lookup queue

A lookup in flight needs a free merge entry even when it will hit. The block never stalls a lookup
it has accepted, and ``lookup_ready`` may be low in a cycle where one more lookup would fit.
In revision 3 a lookup offered while ``lookup_ready`` is low sets ``STATUS.lookup_stall`` (section
Lookup stall).

Pooled output
-------------

Every bag whose last lookup is accepted, and not cut off by ``rst_n``, leaves as exactly four
beats. The beats of one bag leave in order 0, 1, 2, 3 with no beat of another bag between them,
and the bags leave in the order of their last lookups. Beat ``p`` carries dimensions ``16p`` to
``16p+15``, which come from subvectors ``4p`` to ``4p+3``. Dimension ``4v+d`` of the beat is
dimension ``d`` of subvector ``4p+v``. The values follow the pooling arithmetic of the
specification, and a bag with no contributing row gives 0x0000 in every dimension.

For a one-row bag that hits, meets no bank conflict and finds no older lookup waiting, beat 0 is
transferred 12 edges after the lookup when ``pool_ready`` is high, and beats 1 to 3 follow on the
next three edges.

Miss and fill link
------------------

Each miss that joins no live entry sends one miss request (``miss_table``, ``miss_row``), which
is the missing lookup's table and row. ``miss_valid`` is low for at least
one cycle after each transfer, so at most one request leaves every two cycles. Requests leave in
the order in which their misses take entries. Fills carry rows or codebook writes.

======================= =========================================================================
``fill_data`` bits      row fill (``fill_codebook`` = 0)
======================= =========================================================================
``[8s+7:8s]``           code ``s`` of the row, ``s`` = 0 to 15
======================= =========================================================================

======================= =========================================================================
``fill_data`` bits      codebook write (``fill_codebook`` = 1)
======================= =========================================================================
``[63:0]``              centroid, dimension ``d`` in ``[16d+15:16d]``
``[71:64]``             code ``c``
``[72]``                slot ``t``
``[76:73]``             global subvector ``s``, written in partition ``s[3:2]`` as subvector ``s[1:0]``
``[127:77]``            ignored
======================= =========================================================================

The memory side of the link must keep these rules:

* Row fills return in the order of the miss requests, exactly one for each miss request.
* Codebook writes may come between row fills anywhere. They are not matched with miss requests.
* The link is reset with ``rst_n``. No fill is owed for a miss request transferred before a reset,
  and none may be sent after it.
* ``miss_ready`` and the fills may be delayed for any time. The block stops accepting lookups
  while its 16 merge entries are in use, and resumes when fills return.

A row fill is matched with the oldest miss request that has been transferred and not yet answered.
A row fill with no such request is a stray. It is accepted, dropped and sets
``STATUS.stray_fill``.

``fill_ready`` is low while ``rst_n`` is asserted, during every tag sweep and, after an
invalidate-all performed at edge I, for every transfer from I+2 until its sweep ends (the wait for
the fill writer included), and for the transfers at F+1 to F+4 after a row fill transferred at F
that claims a request. After a stray it is low for the transfer at F+1 only. Codebook writes leave
it high, so they can be taken one a cycle.

Register port
-------------

The register port is a four-phase handshake.

1. The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``.
2. The block performs the access and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid from
   the same ``cfg_clk`` edge and holds while ``cfg_ack`` is high.
3. The requester lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. A new request may be raised once ``cfg_ack`` is seen low.

All four inputs are sampled by ``cfg_clk`` flops at the port on every rising ``cfg_clk`` edge. Each
input must settle within 2.5 ns of the ``cfg_clk`` edge it is launched from. ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` must settle no later than ``cfg_req`` and hold from then until
``cfg_ack`` is sampled high. The registered request crosses into ``clk`` through two flops, and
the access uses the registered address and data. A write takes effect at the ``clk`` edge of the
access, before ``cfg_ack`` rises. A read takes every bit of the register at that one edge. Outside
reset, ``cfg_ack`` rises within 8 ``cfg_clk`` cycles of the edge that first samples ``cfg_req``
high, and falls within 8 ``cfg_clk`` cycles of the edge that first samples ``cfg_req`` low.

Registers
---------

The registers are 32 bits wide and live in the ``clk`` domain, reset by ``rst_n``. The address is
decoded on all 16 bits. An unmapped address, including one that is not a multiple of 4, reads 0,
ignores writes and is acknowledged. Bits not listed read 0 and ignore writes, and a write to a
read-only register is ignored. ``RO/W`` marks a register whose fields are read-only and whose
write, of any data, has the one effect that its row gives.

======= ================== ======= =========== ==============================================
address name               access  reset       fields
======= ================== ======= =========== ==============================================
0x0000  ID                 RO      0x454D4303  identification, revision 3 (0x454D4302 in
                                               revision 2, 0x454D4301 in revision 1)
0x0004  SLOT0              RW      0           [31] valid, [3:0] table
0x0008  SLOT1              RW      0           [31] valid, [3:0] table
0x000C  CONTROL            RW1S    0           [0] invalidate-all, write 1 to start, reads 1
                                               until the sweep it started ends
0x0010  STATUS             RW1C/RO 0           [0] stray_fill (RW1C), [1] sweep_busy (RO), 1
                                               during every tag sweep, [2] lookup_stall
                                               (RW1C, revision 3; bit 2 reads 0 and ignores
                                               writes in revisions 1 and 2)
0x0020  LOOKUP_COUNT       RO      0           accepted lookups
0x0024  HIT_COUNT          RO      0           lookups that hit
0x0028  MISS_COUNT         RO      0           misses that sent a miss request
0x002C  MERGE_COUNT        RO      0           misses that joined a live entry
0x0030  REPLAY_COUNT       RO      0           sum of every partition's ``status_replays``
                                               over every cycle
0x0034  NONRESIDENT_COUNT  RO      0           lookups to a non-resident table
0x0038  MISS_LEVEL         RO/W    0           [4:0] ``live``, [12:8] ``peak``; a write of
                                               any data sets ``peak`` to ``live`` (revision 2;
                                               unmapped in revision 1)
======= ================== ======= =========== ==============================================

The counters wrap at 2\ :sup:`32`. Every accepted lookup is counted in ``LOOKUP_COUNT`` and in
exactly one of ``HIT_COUNT``, ``MISS_COUNT``, ``MERGE_COUNT`` and ``NONRESIDENT_COUNT``, so the
sum of those four equals ``LOOKUP_COUNT`` once traffic has drained. ``REPLAY_COUNT`` counts lanes
that lost their bank to another lane, and not lanes held off by a codebook write or lanes without
room in their lane buffer.

Counters step at fixed edges after a lookup's transfer at edge 0.

======================================== ====================================================
counter                                  increments at
======================================== ====================================================
``LOOKUP_COUNT``, ``NONRESIDENT_COUNT``  edge 1
``HIT_COUNT``                            edge 3
``MISS_COUNT``, ``MERGE_COUNT``          edge 4
``REPLAY_COUNT``                         3 edges after the partition registers
                                         ``status_replays``
======================================== ====================================================

A write of 1 to ``STATUS[0]`` in the same cycle as a stray
fill leaves the flag set.

Miss-merge level
~~~~~~~~~~~~~~~~

``MISS_LEVEL.live`` is the number of miss-merge entries in use, 0 to 16. An entry is in use from
the miss that takes it until the row fill that answers its miss request releases it, stale or
not, and whether or not its request has yet been transferred on the miss link. Misses that join
an entry take none. This occupancy reading of "entries that hold an outstanding miss request"
is the one that the customer intends for revision 2. ``MISS_LEVEL.peak`` is the highest value
that ``live`` has taken since
``rst_n`` or since the last write to ``MISS_LEVEL``. Both fields step at fixed edges:

=========================================== ==================================================
event                                       ``live`` steps, and ``peak`` follows, at
=========================================== ==================================================
miss that takes an entry, lookup at edge 0  edge 5, one edge after ``MISS_COUNT`` (the entry
                                            is taken at edge 3)
row fill transferred at F that claims a     edge F+7 (the entry is released at F+5); a stray
request                                     fill changes nothing
write to ``MISS_LEVEL`` performed at edge W ``peak`` at edge W
``rst_n``                                   both 0 while the core's reset is applied
=========================================== ==================================================

At every edge ``peak`` takes the larger of itself and the value that ``live`` takes at that edge,
so ``peak`` is never below ``live``. A write sets ``peak`` to the value that ``live`` takes at the
write's edge W. A write at the edge at which an allocation raises ``live`` therefore leaves
``peak`` equal to the raised value, and a write at the edge at which a fill lowers it leaves
``peak`` equal to the lowered value. A read performed at edge E returns both fields as they stood
after edge E-1. The data of a write is ignored. Invalidate-all leaves ``live`` unchanged, since
stale entries stay in use until their fills return. ``live`` is not the headroom that
``lookup_ready`` uses: that reserves an entry for every lookup in flight, hits included, so
``lookup_ready`` can be low while ``live`` is below 16. A ``MISS_LEVEL`` write abandoned by
``cfg_rst_n`` may or may not have set ``peak``, as for any write (section Resets).

Lookup stall
~~~~~~~~~~~~

``STATUS.lookup_stall`` (revision 3) records that a lookup was offered and held off. A stall is a
rising ``clk`` edge at which ``lookup_valid`` is 1 and ``lookup_ready`` is 0, whatever holds
``lookup_ready`` low (section Lookups) and whether or not the lookup is transferred later. A write
of 1 to ``STATUS[2]`` clears the flag, and a write of 0 to that bit leaves it as it is, so
``stray_fill`` and ``lookup_stall`` can be cleared apart.

================================================ ==================================================
event                                            ``lookup_stall``
================================================ ==================================================
stall at edge E                                  1 from edge E
write of 1 to ``STATUS[2]`` performed at edge W  0 from edge W, unless there is a stall at edge W,
                                                 which leaves it 1
``rst_n``                                        cleared at the third rising ``clk`` edge after
                                                 ``rst_n`` is asserted, or the fourth (section
                                                 Resets), and held at 0 while the core's reset is
                                                 applied. A stall can set it again
                                                 from the third rising ``clk`` edge after ``rst_n``
                                                 is released, or the fourth when the first
                                                 synchronizer stage misses the release.
``cfg_rst_n``                                    no effect
================================================ ==================================================

A read performed at edge E returns the flag as it stood after edge E-1. A stall at edge E is
therefore first returned by a read performed at edge E+1, and a read performed at edge E itself
returns the flag as it stood before that stall. After a clearing write performed at edge W, a read
performed at a later edge R returns 0 unless a stall was sampled at an edge from W to R-1.

The tag sweep that follows ``rst_n`` holds lookups off with ``lookup_ready`` at 0, so a lookup
offered during that sweep sets the flag.

Partition ports
---------------

``codebook_partition`` has only ``clk``. Its ports are all on its inner edge. Every input is
registered inside the partition and driven from a top register, and every output leaves a
partition register.

================== ==== ===== ==================================================================
port               dir  width meaning
================== ==== ===== ==================================================================
clk                in   1
rst_n              in   1     synchronous reset, active low, from a top register
code_valid         in   1     one row for this partition, taken in every cycle it is 1
code_index         in   32    four codes, local subvector ``v`` in ``[8v+7:8v]``
code_slot          in   1     resident slot
code_last          in   1     last row of the bag
code_skip          in   1     row adds nothing (non-resident table), still closes the bag if last
code_credit        out  1     one-cycle pulse, one row entry of ``code_queue`` freed
write_valid        in   1     codebook write, never held off
write_subvector    in   2     local subvector ``v``
write_slot         in   1     slot ``t``
write_index        in   8     code ``c``
write_data         in   64    centroid, dimension ``d`` in ``[16d+15:16d]``
result_valid       out  1     one bag's 16 sums in BF16, taken in every cycle it is 1
result_data        out  256   local dimension ``j = 4v+d`` in ``[16j+15:16j]``
result_credit      in   1     one-cycle pulse, the top freed one result entry
status_replays     out  2     lanes that lost their bank to another lane this cycle, 0 to 3
scan_en            in   1     scan shift enable
scan_in            in   2     chain inputs
scan_out           out  2     chain outputs, tied 0 in the RTL and stitched in layout
================== ==== ===== ==================================================================

Partition ``p`` gets ``code_index`` from bits ``[32p+31:32p]`` of the row, which are codes ``4p``
to ``4p+3``. Its ``result_data`` becomes beat ``p``.

The ``code_`` and ``result_`` links are credit links, not valid/ready pairs. A registered
valid/ready pair on both sides would lose rows when a queue fills, because the sender's copy of
ready lags.

* The sender sends only while it holds a credit. It takes one credit for each cycle with valid
  set and gets one back for each credit pulse. A send and a pulse in the same cycle leave the count
  unchanged.
* The receiver takes every cycle with valid set and pulses its credit, from a register, once for
  each entry it frees.
* After reset the top holds 8 code credits for each partition (``code_queue`` has 8 row entries),
  and each partition holds 2 result credits (``pool_gather`` has 2 receive entries a partition).
* A row entry of ``code_queue`` is freed once all four lanes have taken it, and ``code_credit``
  pulses at the next edge.
* Both ends are reset by ``rst_n``. The partition's reset starts and ends two cycles after the
  top's, and the top dispatches nothing during the tag sweep that follows, so the later release
  does no harm. The partition takes ``code_valid``, ``write_valid`` and ``result_credit`` from the
  second rising edge at which it samples ``rst_n`` high.

Resets
------

The minimum lengths and what each reset clears are in the specification, section Resets. The
first access after either reset ends must work, at the port behind it.

``rst_n`` alone in mid-traffic:

* ``lookup_ready``, ``fill_ready``, ``pool_valid`` and ``miss_valid`` fall at the third rising
  ``clk`` edge after the assertion, or the fourth when the first synchronizer stage misses it, and
  stay 0 until the sweep ends (``pool_valid`` and ``miss_valid`` until there is something to
  send). A transfer at an edge before they fall is lost with the reset.
* Lookups accepted before it are lost, and no beat of a bag that was open or waiting is sent after
  it. A bag whose beats were leaving may be cut short. The first lookup accepted afterwards starts
  a new bag.
* Miss requests outstanding are forgotten, together with the link (see Miss and fill link).
* A codebook write accepted before it may or may not be written. Banks and row RAMs keep their
  contents.
* The registers and counters return to their reset values. Both slots are then invalid, so every
  lookup is non-resident until a slot is written.
* ``lookup_ready`` and ``fill_ready`` rise when the tag sweep ends. ``STATUS.sweep_busy`` reads 1
  during the sweep, and the register port works during it.

``cfg_rst_n`` alone in mid-traffic leaves lookups, fills, the pooled output and the registers as
they are. ``cfg_ack`` is 0 while it is asserted. The requester is reset with it and must hold
``cfg_req`` low while it is asserted. It may raise ``cfg_req`` in the first ``cfg_clk`` cycle
after release, and that access is performed.

Each reset alone in each phase of a register transfer:

============================ ===================================== ===================================
phase                        ``rst_n`` alone                       ``cfg_rst_n`` alone
============================ ===================================== ===================================
idle                         no effect on the port                 no effect
``cfg_req`` high, no ack     the request waits until the core      the transfer is abandoned and
                             leaves reset, then is performed and   ``cfg_ack`` stays 0. A write that
                             acknowledged. A write performed just  had crossed into ``clk`` may have
                             before the reset is cleared by it     been performed (order free)
                             and is acknowledged once
``cfg_req`` high, ack high   ``cfg_ack`` stays high until          ``cfg_ack`` falls within three
                             ``cfg_req`` falls, ``cfg_rdata``      ``cfg_clk`` edges
                             holds
``cfg_req`` low, ack high    ``cfg_ack`` falls as usual            ``cfg_ack`` falls within three
                                                                   ``cfg_clk`` edges
============================ ===================================== ===================================

A read that meets ``rst_n`` in the second row returns the value from before or after the reset.
With both resets together, the port behaves as under ``cfg_rst_n`` alone and the core as under
``rst_n`` alone.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - codebook write and a lookup of the same bank and entry
     - The write is performed at edge F+3, where F is its fill transfer, and no lane is granted
       the bank at F+3. A lookup reads the new centroid when its code is granted the bank after
       F+3 and the old one when it was granted before. A lookup accepted at or after edge F-1 is
       granted at F+4 at the earliest, so it reads the new centroid. One accepted earlier reads
       the old or the new centroid (order free). Either way it reads one whole centroid, never a
       mix.
   * - codebook write and a lookup of the same bank, other entry
     - A lane that wants the bank at edge F+3 is granted it a cycle later and reads its own
       entry. The wait is not counted in ``REPLAY_COUNT``.
   * - fill and lookups of the same set
     - Every lookup gets the row of its own table and row. For a row fill transferred at F, a
       lookup of the filled row accepted at F+1 or earlier, while the entry is live and not stale,
       joins the entry (``MERGE_COUNT``), and one accepted at F+4 or later hits (``HIT_COUNT``).
       No lookup is accepted at F+2 or F+3. Unless the entry is stale, no second miss request is
       sent for the row, and the set never holds it twice.
   * - merged misses
     - Every lookup merged into an entry receives that entry's one fill, in its own place in
       request order. Only the first sends a miss request.
   * - invalidate-all with misses outstanding
     - The outstanding entries become stale at edge I, where the write is performed. Their fills
       serve the lookups already waiting on them and are not cached, and no new miss joins them.
       Lookups accepted up to edge I+1 may still join such an entry: one whose compare at or
       before I matches it, and one that follows a lookup of its row, accepted one edge earlier,
       into that lookup's entry. They are served by its fill. A lookup accepted after
       ``CONTROL[0]`` reads 0 again never receives a row whose miss request was transferred
       before ``cfg_req`` rose for the invalidate write. A lookup accepted at the edge after the
       write is performed may still hit an old row. An entry taken at the edge of the write is
       stale. Fills wait while the sweep runs.
   * - invalidate-all written during a sweep
     - Live entries are marked stale again, and the running sweep continues to its end. A write
       performed at the edge at which the sweep ends starts a new sweep.
   * - lookup to a non-resident table
     - Accepted, reads no memory, sends no miss request and adds nothing. It keeps its place in
       request order, closes its bag if it is the last, and is counted in ``NONRESIDENT_COUNT``.
   * - row fill with no miss request outstanding
     - Accepted and dropped, and ``STATUS.stray_fill`` is set. A miss request counts as
       outstanding from its transfer on ``miss_valid`` and ``miss_ready``. A fill while requests
       are outstanding is always taken as the oldest one's, stale or not.
   * - both slots set to the same table
     - Slot 0 is used and slot 1 is ignored for that table.
   * - slot register changed while lookups are in flight
     - A lookup's residency and slot are decided once, from the slot registers as they stand
       before its acceptance edge, so a write performed at that edge applies from the next lookup.
       A lookup accepted before ``cfg_req`` rises uses the old value, one accepted after
       ``cfg_ack`` rises uses the new value, and one in between uses either (order free). Lookups
       already decided keep their slot. The cache is not affected, because its tags hold the table
       number.
   * - register read of a counter while traffic runs
     - The value is the counter at the ``clk`` edge of the access, at least the value before
       ``cfg_req`` rose and at most the value after ``cfg_ack`` rose. All 32 bits come from that
       one edge.
