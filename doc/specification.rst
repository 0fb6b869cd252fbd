Embedding cache specification
=============================

The embedding cache turns a stream of lookups into pooled embedding vectors. A lookup names a
table, a row, a bag and whether it is the last row of its bag. Each cached row holds sixteen
8-bit product-quantization codes. Code ``s`` of a row selects one four-dimension BF16 centroid
from subvector ``s`` of its table's codebook, and the sixteen centroids side by side are the
row's 64-dimension embedding. The rows of a bag are summed in FP32, and the bag leaves as four
256-bit beats of BF16.

The block is built on ASAP7 and closes at 1.1 GHz (``clk``, 0.909 ns). The register port runs
on ``cfg_clk`` (200 MHz, asynchronous to ``clk``). There are two modes, ``func`` and ``shift``.
In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.

========== ======================== ========================== ==============================================
level      module                   instances                  contents
========== ======================== ========================== ==============================================
top        ``embedding_cache``      one                        lookup slice, tag and row cache, miss merge,
                                                               fill writer, dispatch, pool gather, registers
partition  ``codebook_partition``   ``u_partition_0`` to       code queue, bank arbiter, sixteen codebook
                                    ``u_partition_3``,         banks, return crossbar, four pooling lanes,
                                    hardened once              result buffer
========== ======================== ========================== ==============================================

Partition ``p`` owns subvectors ``4p`` to ``4p+3``, so it produces dimensions ``16p`` to
``16p+15``, which form output beat ``p``. Ports, registers and the outcome of colliding requests
are specified in "Embedding cache interface".

Data flow and pipeline
----------------------

A lookup is accepted by ``lookup_slice`` at the west edge. Its set index ``row[7:0]`` drives the
tag RAM and the four row RAMs directly, and ``tag_pipeline`` compares the four ways of the set
with the tag ``{table, row[27:8]}``. A hit's 128-bit row goes to dispatch, which sends codes
``4p`` to ``4p+3`` (row bits ``[32p+31:32p]``) to partition ``p`` together with the slot, last
and skip flags. Inside a partition each code goes to the lane of its subvector. ``bank_arbiter``
grants the banks, ``return_crossbar`` brings each centroid into its lane register, and the lane's
pooling adders add it into the bag's sums. On the last row of a bag ``result_pack`` rounds the
sums to BF16, and ``pool_gather`` at the top sends the bag once all four partitions have
delivered it.

The hit path in ``clk`` edges, where edge 0 is the edge at which the lookup is transferred:

===== ================================= ===========================================================
edge  unit                              registered
===== ================================= ===========================================================
0     ``lookup_slice``                  request, whose set index drives the five top macros
1     ``u_tag_ram``, ``u_row_ram_0..3`` set address captured, macros read
2     ``tag_pipeline``                  compare, way select, hit row into the dispatch register
3     ``code_queue``                    partition input register (an empty queue is passed through)
4     ``bank_arbiter``                  grants, word address captured by the banks
5     ``return_crossbar``               centroid in the lane register
6     ``pooling_adder`` stage 1         dimension 0 (adder A) and dimension 1 (adder B)
7     stage 2, stage 1                  dimensions 0 and 1 written, dimensions 2 and 3 in stage 1
8     stage 2                           dimensions 2 and 3 written to the accumulators
9     ``result_pack``                   sums rounded to BF16 into the result buffer (last row)
10    ``pool_gather``                   partition results registered at the top
11    pool output register              beat 0 presented
12    output port                       beat 0 transferred (``pool_ready`` high), beats 1 to 3 at 13 to 15
===== ================================= ===========================================================

The table holds for a hit with no older lookup waiting and no bank conflict. ``lookup_queue`` is
then passed through and the row leaves dispatch at edge 2. The codebook read, the bank select and
the crossbar into the lane register complete in one cycle (edge 4 to 5) and are never pipelined.

``lookup_ready`` is lowered when dispatch holds no code credit for the rows already accepted, so
a row that hits with nothing older waiting never waits at the top. A partition's code queue then
holds at most its 8 credits' worth of rows. While a miss waits in ``lookup_queue`` the credits do
not hold lookups back, because every later row waits behind the miss anyway, and holding them
would limit the misses in flight to 8.

Codebook banking
----------------

A partition holds two table slots of four subvectors of 256 codes, each a 64-bit centroid. That
is 131,072 bits. The previous plan kept them in eight 256x64 macros interleaved on ``c[2:0]``, and
the memory release withdraws that macro. They are rebanked onto sixteen ``fakeram7_128x64`` macros
(``u_bank_0`` to ``u_bank_15``), which hold the same 131,072 bits and keep the one-cycle read, so
capacity and latency are unchanged.

Code ``c`` of local subvector ``v`` in slot ``t`` is stored in bank ``c[3:0]`` at word
``{t, v[1:0], c[7:4]}``.

* A centroid fills one 128x64 word, so the sixteen macros are sixteen independent banks. Two
  256x32 macros side by side would form one 64-bit bank, leaving eight banks.
* For four uniformly random codes, the chance that no two share a bank is
  16·15·14·13/16\ :sup:`4` = 0.67 with sixteen banks, against 8·7·6·5/8\ :sup:`4` = 0.41 with
  eight.
* Interleaving on the code's low bits, rather than one bank per subvector, spreads both resident
  slots and the codebook writes of one table over every bank.

Each cycle ``bank_arbiter`` takes the head code of every lane that has room in its lane buffer and
grants each bank to one lane. Priority rotates. Lane 0 is first after reset, and the other lanes
follow in increasing order, wrapping from 3 to 0. The first lane advances by one every cycle
whether or not there was a conflict. The losers stay at their heads for the next cycle. A codebook write takes its bank ahead of any lane.

``status_replays`` is registered and counts the lanes that requested a bank in that cycle and lost
it to another lane, 0 to 3. A lane refused because a codebook write holds the bank is not counted,
and neither is a lane without room in its lane buffer. A row entry of ``code_queue`` is freed once
all four lane heads have taken it (skipped rows included), and ``code_credit`` pulses at the next
edge. A lane takes a skipped row at its head in any cycle in which its lane buffer has room,
without a bank.

Misses and fills
----------------

Every accepted lookup takes a slot in ``lookup_queue``, a 16-entry in-order buffer. The queue is
passed through while it is empty and no older lookup waits. The tag and row RAMs are read once
for each lookup. A hit stores its row in its slot, and a miss stores the index of its
``miss_merge`` entry. The head leaves for dispatch as soon as its slot holds a row, at most one a
cycle, and only when every partition holds a credit. Because lookups leave in request order, every
bag is summed in request order, and a row evicted after its lookup hit is still delivered.

``miss_merge`` has 16 entries keyed on the full 32-bit ``{table, row}``. A miss that matches a
live entry that is not stale joins it. Any other miss takes a free entry and sends a miss request.
The lookup one stage ahead may take an entry at the same edge as the compare, so the compare-stage
key is also compared with the enqueue-stage key, and two back-to-back misses on one row share an
entry, stale or not. The miss request register reloads only while ``miss_valid`` is low, which
keeps ``miss_ready`` off the key select. ``miss_valid`` is therefore low for at least one cycle after
each transfer, and at most one request leaves every two cycles, still faster than the fill writer
takes row fills.

Fills return in the order of the miss requests, exactly one for each. The fill writer puts the
row into every queue slot waiting on its entry and, unless the entry is stale, into the victim
way of the set. The victim is the lowest invalid way, or else the way given by the two low bits
of a free-running 16-bit LFSR (x\ :sup:`16` + x\ :sup:`14` + x\ :sup:`13` + x\ :sup:`11` + 1,
reset to 0xACE1). The LFSR holds 0xACE1 while the core's synchronized reset is asserted and then
shifts left on every ``clk`` edge, bit 0 taking the XOR of bits 15, 13, 12 and 10. The victim way
number is LFSR bits [1:0] as they stand in the cycle that ends with the tag write at edge F+4. An
LFSR is used because a single-port tag RAM cannot take a replacement update
on every hit. The macros have no write mask, so the tag update is a read-modify-write of the set's
word.

Fill writer
-----------

The fill writer takes its macro cycles as gaps in acceptance and never stalls an accepted lookup,
so the latency of a hit does not depend on fills. F is the edge at which a row fill is
transferred.

===== ===========================================================================================
edge  fill writer
===== ===========================================================================================
F     fill port register takes the fill
F+1   claims the oldest miss request that was transferred and not yet answered, and latches its
      entry, key and stale bit
F+2   the slice's set register takes the fill's set
F+3   tag word read
F+4   tag word written with the victim way replaced, victim row written (both skipped when stale)
F+5   row written into every queue slot waiting on the entry, entry released
===== ===========================================================================================

* ``lookup_ready`` is low for the transfers at F+2 and F+3, for every claimed row fill, stale or
  not. No lookup therefore reads the macros at F+3 or F+4, and the set register is free for the
  fill.
* ``fill_ready`` is low for the transfers at F+1 to F+4, so row fills are taken at most one every
  five cycles.
* A row fill with no request to claim is a stray. It is dropped at F+1, sets
  ``STATUS.stray_fill`` and takes no gap, and the next fill may follow at F+2.
* Codebook writes take no gap and are taken one a cycle.

The main hazard is a lookup of the filled row that reads the set's tag word just before the fill
writes it. It misses on the old word after the fill has cached the row, and a second miss request
would put the row into the set twice. The schedule closes it as follows.

* A lookup that read the tag word at F+2 or earlier finds the entry live in the compare stage, or
  follows the lookup ahead of it into the entry, and joins it by its enqueue edge, F+4 at the
  latest. The slot write at F+5 covers it.
* A lookup that reads at F+5 or later hits the new tag word.
* The gap leaves the compare and enqueue stages empty when the entry is released at F+5, so no
  lookup that read the old word is still deciding.
* The enqueue stage and the fill share one write bus into the queue slots, and the fill has
  priority. This is safe because the gap also leaves the enqueue stage empty at F+5.

``lookup_ready`` is a register. Besides the fill gaps and the tag sweeps, it falls when 16 queue
slots, 16 merge entries or 16 bags, each counted from the transfer of its last lookup until its
beat 0 is presented, would not cover one more lookup beyond those in flight, and when dispatch is
short of code credits while no miss waits. Every lookup in flight counts
against the merge entries, even one that will hit, because its tag compare is not known when it
is accepted. The counters see an acceptance one cycle late, so ``lookup_ready`` is conservative by
one cycle. Entries and slots are freed by fills, which always return, and by departures, which
the partitions' credits always allow, so neither can deadlock.

A lookup whose table matches neither valid slot register is accepted and reads no memory. It
passes through the queue in order with ``skip`` set, adds nothing, closes its bag if it is the
last row and is counted in ``NONRESIDENT_COUNT``. If both slots hold the same table, slot 0 is
used.

The lookups first offered at F-1 to F+4 read the tag RAM from F to F+5, around the fill's read at
F+3 and write at F+4. Those offered at F+2 and F+3 are transferred at F+4.

Invalidate-all
--------------

Writing 1 to ``CONTROL[0]`` marks every live merge entry stale at the ``clk`` edge I at which the
write is performed, together with an entry taken at that edge. It then sweeps the tag RAM to
invalid in 256 cycles, as after ``rst_n``, with ``lookup_ready`` and ``fill_ready`` low. A stale
entry's fill serves the lookups already waiting on it, is not written into the cache, and no new
miss joins it. Lookups accepted up to edge I+1 may still join such an entry: one whose compare at
or before I matches it, and one that follows a lookup of its row, accepted one edge earlier, into
that lookup's entry. They are served by its fill.

* The sweep waits until no claimed fill still needs the tag RAM. A fill claimed before the
  invalidate latched its stale bit at F+1, so it may still write its row at F+4. The sweep's
  first write comes at F+6 at the earliest and its pass over every set erases that row.
* A lookup accepted at the edge after the write is performed still reads the tag RAM before the
  sweep's first write and may hit an old row. The promise at the port therefore holds for lookups
  accepted after ``CONTROL[0]`` reads 0.
* A second write of 1 during a sweep marks the live entries stale again and is served by the
  running sweep.

Miss-merge level
----------------

Revision 2 (release 1.2) adds the register ``MISS_LEVEL`` (0x0038) and changes ``ID`` to
0x454D4302. The driver sizes its outstanding lookups from the miss merge's occupancy, and
tells the revisions apart by ``ID``. Nothing else changes: ports, pins, the other registers,
rate, latency, clocks and timing budgets stay as in revision 1, and the partition is untouched.

``miss_merge`` passes its 16 ``entry_live`` flags to ``config_registers``, which adds them up
into a count register one edge later. At the next edge ``live`` takes the count, and ``peak``
takes the larger of itself and the count, or the count alone at the edge of a write to
``MISS_LEVEL``. Because both fields load from one register at one edge, ``peak`` is never below
``live`` and equals it after a write, whatever the miss merge does in that cycle. An entry is
live from the edge at which a miss takes it (edge 3 after the lookup's transfer) until the fill
writer releases it at F+5, so ``live`` steps at edge 5 and at F+7.

``live`` counts occupancy: the merge entries in use, from allocation until the fill releases
them, whether or not their miss request has been transferred on the miss link. The request for
revision 2 asks for the entries that hold an outstanding miss request, and the customer has
confirmed that this occupancy reading is the one intended.

The count is a 16-input population count into five bits. It is registered beside the miss
merge because the flags and the register port lie far apart in the floorplan, and the count
alone took most of the 909 ps period once its wires were placed. The two fields then load from
a register. No exception is needed. The three 5-bit registers are reset by the core's
synchronized ``rst_n``. The write data is not read, so ``cfg_wdata[4]`` to ``cfg_wdata[30]``
stay unread.

Lookup stall flag
-----------------

Revision 3 (release 1.4) adds the flag ``lookup_stall`` in ``STATUS[2]`` and changes ``ID`` to
0x454D4303. The driver tells the revisions apart by ``ID``. Nothing else changes: ports, pins, the
other registers, rate, latency, clocks and timing budgets stay as in revision 2, and the partition
is untouched. In release 1.4 the flag's register joins scan chain 5, which grows by one flop, so
test patterns are generated again ("Integration notes", section Scan).

``config_registers`` samples ``lookup_valid`` from the port and ``lookup_ready`` from its register
in ``lookup_slice``, and keeps the flag beside ``stray_fill`` with the same clear, in which a set
at the edge of the write wins. The flag reports ``lookup_ready`` as the sequencer sees it,
whatever holds lookups off (fill gaps, tag sweeps, the admission counters or the code credits).
Because the counters are conservative by one cycle, a stall can be flagged in a cycle in which one
more lookup would have fit.

The flag is reset by the core's synchronized ``rst_n``, like every register, and not by
``cfg_rst_n``. The tag sweep after ``rst_n`` is not part of the reset. It holds lookups off, and
the flag reports that as it does any other stall. The edges at which the flag changes and at which
a read first returns it are given in "Embedding cache interface", section Lookup stall.

Codebook writes
---------------

Codebook writes arrive on the fill port with ``fill_codebook`` set and go to partition
``s[3:2]``. A codebook write transferred at edge F is registered at the top at F+1, in the
partition at F+2, and written into its bank at F+3, ahead of any lane. No lane is granted that
bank at F+3. A lookup whose code is granted the bank after F+3 reads the new centroid, and one
granted before F+3 reads the old one. Either way it reads one whole centroid, never a mix.

Codebook writes are meant for loading a slot that no lookup uses. The banks are not cleared by any
reset, so a code that was never written reads an unknown centroid.

Pooling arithmetic
------------------

The pooled result is bit-exact, and the reference model computes it the same way.

* A bag is the run of lookups that begins after a lookup with ``last`` set (or after reset) and
  ends with the next lookup with ``last`` set.
* Each contributing row gives 64 BF16 values, each widened exactly to FP32 (the BF16 bits shifted
  left by 16).
* Each dimension is summed in FP32 from +0.0, rows in request order. Every addition is IEEE 754
  binary32 addition with round to nearest even, except as follows.
* A subnormal input is read as a zero of the same sign.
* A subnormal result is replaced by a zero of its sign. A sum of two FP32 numbers that falls in the
  subnormal range is always exact, so no rounding precedes the flush.
* Any NaN input, or the sum of opposite infinities, gives the canonical NaN 0x7FC00000.
* Exact zero results follow IEEE 754 (x + (-x) = +0, and -0 + -0 = -0). Overflow rounds to
  infinity.
* A bag with no contributing row gives +0.0 (0x0000) in every dimension.

The FP32 sum ``x`` is rounded to BF16 as follows. A NaN gives 0x7FC0. Otherwise the result is
``(x + 0x7FFF + ((x >> 16) & 1)) >> 16`` in unsigned 32-bit arithmetic, which rounds to nearest
with ties to even on bit 16 and turns an overflow into infinity of its sign. A result that would
be subnormal is flushed to zero of its sign. This cannot happen, because BF16 has the exponent
range of FP32 and the sums are never subnormal.


Pooling adders and shifters
---------------------------

Each ``pooling_lane`` has two ``pooling_adder`` instances. Adder A sums dimensions 0 and 2 of the
lane's centroids and adder B dimensions 1 and 3. A lane therefore takes one centroid every two
cycles, and each accumulator is written every second cycle, which lets each adder be a two-stage
pipeline with no forwarding. The lane buffer ahead of the adders holds two centroids.

* Stage 1 unpacks the BF16 input and the FP32 accumulator, aligns and adds. Both magnitude orders
  are aligned and added side by side, and the order picks one sum afterwards. The exponent
  differences come from registers loaded a cycle ahead together with the operands.
* Stage 2 normalizes, rounds, applies the flush and NaN rules and writes the accumulator. A carry,
  a normal sum and a sum one place short are each rounded by their own incrementer, and the top
  bits of the sum pick one. A cancellation of two or more places is exact and goes through the
  normalizing shifter without rounding.

Alignment and normalization use logarithmic shifters. Each has five stages, and stage ``k``
passes its input or shifts it by 2\ :sup:`k` under bit ``k`` of the shift amount, so any shift
from 0 to 31 takes five multiplexer levels ("How Does a Barrel Shifter Work in One Clock Cycle?",
section Logarithmic Multiplexer Architecture). Vacated positions are filled with zeros as in a
logical shift (same document, section Executing Logical and Arithmetic Shifts). The alignment
shifter ORs every bit it shifts out into a sticky bit, and an exponent difference beyond 31
saturates, since the whole significand is then in the sticky bit.

"Barrel Shifter Control Mechanisms" (Motorola Technical Developments, vol. 6) sets the direction
of one shifter by the direction of transfer and its amount from a shift count register. This design
uses fixed-direction shifters instead, right shifters for alignment in stage 1 and a left shifter for
normalization in stage 2, because both work in the same cycle on different dimensions.

Rate and latency
----------------

The lanes set the rate. At eight adders a lane takes one centroid every two cycles, so a partition
takes at most 0.5 rows a cycle, less the cycles lost to bank replays. The target is 0.45 rows a
cycle (``rows_per_kcycle`` of at least 450) with uniformly random codes, all hits, and bags of 8
to 32 rows after a warm-up that brings every row into the cache. A bag of one row is limited by
its four output beats to 0.25 rows a cycle.

The rate model (``model/rate.py``, five seeds of 100,000 cycles each) gives 0.5000 rows a cycle
for this design at eight adders, with 0.634 replays a row. The two-entry lane buffer absorbs the
replays. With a buffer of one entry the model gives 0.4872. The bench's workload run measures 498
rows per 1,000 cycles.

The latency bound is 9 cycles from the accepted request to the accumulators. It is counted to the
accumulator write of the last dimension, which is edge 8 at eight adders. The testbench derives
it from one-row bags that hit with no conflict and no older lookup waiting, as the beat-0
transfer edge less the lookup edge less 4, the depth of the output path (edges 9 to 12). The
workload run measures 8 cycles.

=========== ================= ========================== ===================
adders      lane takes        last dimension written     rate target
=========== ================= ========================== ===================
8           a centroid per 2  edge 8                     0.45 rows a cycle
4           a centroid per 4  edge 10                    0.22 rows a cycle
=========== ================= ========================== ===================

At four adders a lane has one adder that takes dimensions 0 to 3 in turn. The last dimension is
written at edge 10 and ``result_valid`` is registered at edge 11. That exceeds 9, so a four-adder
build misses the latency bound as counted here. The sign-off goal of 450 rows per 1,000 cycles is
the requirement for the design as built, with eight adders. The 0.22 rows a cycle of a four-adder
build would belong to that build's own limits.

Sizing parameter
----------------

``POOL_ADDERS`` sets the adders per partition, 8 or 4. The top instantiates the partitions without
a parameter override, so the default in ``codebook_partition`` decides: 8.

=============================== =================== ===================
``POOL_ADDERS``                 8 (chosen)          4
=============================== =================== ===================
partition cells                 20,588              15,963
partition registers             2,927               2,575
last dimension written          edge 8              edge 10
rate (``model/rate.py``)        0.5000 rows a cycle 0.2500 rows a cycle
=============================== =================== ===================

The cells and registers are from the first synthesis of the partition at each setting, at the
slow corner and 909 ps. Eight adders come nearest the planned 24,000 cells a partition. Four would
save about 4,600 cells a partition, but would write the last dimension at edge 10, beyond the
9-cycle bound, and would halve the rate to 0.25 rows a cycle, below the goal of 450 rows per 1,000
cycles. Through the flow's synthesis script, which builds register paths for 5% more delay, the
eight-adder partition has 21,239 cells. The sizing table below uses that figure.

Floorplan
---------

The plan sized the floorplan from estimates. The table sets them against the first synthesis
(slow corner, 909 ps) and the first layouts, run cp-01 for the partition and run ec-01 for the
top.

======================== ===================== ============================= ==================
quantity                 plan estimate         measured                      source
======================== ===================== ============================= ==================
partition cells          24,000 (2,800 um2)    21,239 (2,724 um2)            first synthesis
partition flops                                2,943                         first synthesis
partition SLVT share     at most 28%           7.7%                          first synthesis
top cells (own)          16,000 (2,600 um2)    18,104                        first synthesis
top flops (own)          4,800                 8,586                         first synthesis
all cells                112,000               103,060                       first synthesis
partition die            170 x 96 um           170.96 x 99.90 um             cp-01
partition utilization    52%                   52.2% floorplan, 53.0% final  cp-01
top column               87 x 205 um           98.39 x 211.41 um             ec-01
column utilization       54%                   54.7% floorplan, 57.5% placed ec-01
die                      435 x 205 um          449.44 x 213.57 um            ec-01
======================== ===================== ============================= ==================

The top's 8,586 flops were counted with four receive entries a partition in ``pool_gather``
(4,096 flops), which the estimate of 4,800 did not foresee. The column therefore came out 11 um
wider than planned. The receive buffers were then halved to two entries a partition (section
Partition links), which removes 2,048 flops. The sizes at RTL freeze (section RTL freeze) come
from the layouts built after that change.

Utilization is standard-cell and macro area over core area. The plan derived the sizes as
follows.

* Partition. The sixteen banks (16.72 x 21.6 um, 361 um2) add 5,776 um2 to about 2,800 um2 of
  cells. At 52% that needs 16,490 um2, and 170 x 96 um (16,320 um2) gives 52.5%.
* Top column. The five 256x128 macros (16.72 x 84 um, 1,404 um2) add 7,020 um2 to about
  2,600 um2 of cells (the queue's 16 rows of 128 bits alone are 2,048 flops). At 54% that needs
  about 17,800 um2, which over the die height of 205 um is a column about 87 um wide.
* Die. The width is the 8 um pin strip, two partitions and the column
  (8 + 170 + 87 + 170 = 435 um). The height is two partitions and a 12 um channel
  (96 + 12 + 96 = 204 um), within 205 um.

The west pair (``u_partition_0`` north in R0, ``u_partition_1`` south in MX) and the east pair
(``u_partition_2`` north in MY, ``u_partition_3`` south in R180) flank the central column, so
every partition's inner edge abuts the column. The channels and the pin strip are routing space
and are not counted in the top's utilization.

The west channel between ``u_partition_0`` and ``u_partition_1`` carries the lookup and output
buses from the column to the west edge. That is 50 lookup nets and 275 output nets, 325 in all.
Across 12 um the horizontal layers give 250 tracks on M4 (48 nm pitch) and 187 on M6 (64 nm
pitch), 437 in all, so the buses take 74% of them. The lookup and output pins are spread over
about 120 um of the west edge in the strip in front of the west partitions.

Each partition has 380 pins, ``clk`` included, all on its inner edge. The partition pins face a
macro-free strip along each side of the column.

Column, from south to north:

* register port, scan and clock entry at the south edge
* three row RAMs upright in MX, two of them a mirrored pair sharing one pin channel
* the middle band at the die centre with tag compare, way select and code dispatch
* the fourth row RAM and the tag RAM upright in R0
* the merge unit, the fill writer and the miss and fill pins at the north edge

Every macro signal pin is on the left long side on M4, and the orientations put every macro's
read-data pins nearest the middle band. In a partition, eight banks stand along the north edge
(R0 and MY) and eight along the south edge (MX and R180), in mirrored pairs that share a pin
channel, with read data toward the middle. The logic band between the rows holds the code queues
and the arbiter near the inner edge, the lane registers at its centre, and the adders and result
buffers toward the inner edge. The macros block M1 to M4 only, so M5 and M6 cross them.

RTL freeze
----------

The RTL is frozen at commit bdd6ee6 (release 1.1), after two changes with a reason from a report:
the SRAM clock gates (release 1.0's power report, section SRAM clock gates below) and
``pool_ready`` written as a late choice in the pooled output (the timing report of run ec-14).
Release 1.0 was frozen at commit 01a0016. Later RTL changes need a reason from a report, a review
or a failing test. The sizes at that RTL, from the signed-off layouts of release 1.1:

======================== ===================== ============================= ==================
quantity                 target                measured                      source
======================== ===================== ============================= ==================
partition cells                                21,740 (synthesis)            cp-11
partition die            at most 17,440 um2    170.96 x 101.79 um (17,402)   cp-11
partition core                                 168.80 x 99.63 um             cp-11
partition utilization    52%                   52.4% floorplan, 53.6% final  cp-11
top cells (own)                                15,565 (synthesis)            ec-22
top die                  at most 96,490 um2    441.45 x 217.89 um (96,188)   ec-22
top core                                       439.29 x 215.73 um            ec-22
all cells, synthesis     about 112,000         102,525                       cp-11, ec-22
all cells, placed                              115,889 and 69 SRAMs          cp-11, ec-22
======================== ===================== ============================= ==================

The placed count is taken after the ECO stage, without fill and tap cells; the clock gates of the
69 SRAMs are among the cells. At release 1.0 (cp-04 and ec-12) the synthesis sum was 100,613
(4 x 21,227 + 15,705) and the placed count 115,384. The partition's 513 more cells come from the
sixteen gates and the new synthesis of its wrappers; at 52.2% its core keeps the outline.

Clock and power
---------------

The ``clk`` pin is at the south edge of the column. A buffered trunk runs to the die centre and
splits into an H to the four partition clock pins, at the middle of each inner edge, and to the
column's macros and flops. ``cfg_clk`` has its own small tree in the south of the column.

The insertion limit is 600 ps from the pin to every flop and macro clock pin. The plan aims at 200 ps to
the partition pins and 300 ps inside a partition, and balances the top's own sinks to the same
500 ps. The remaining 100 ps is the skew allowed across both levels, so the latest sink stays at
600 ps. There are 69 macro clock pins (25 fF each, about fifty flops' load).

SRAM clock gates (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM wrapper (``sram_128x64``, ``sram_256x128``) clocks its macro through the project's
``clock_gate`` (``u_clock_gate``), whose enable is the macro's own ``ce_in`` and whose test enable
is ``scan_en``. The gate opens in the cycles in which that macro reads or writes, and only in them;
in shift it is open. The macros' Liberty charges clock energy on every edge at ``clk`` with no
condition, so in release 1.0, whose macros took ``clk`` ungated, they drew two thirds of the
block's power (213.5 of 328.9 mW at TT in the workload), while one bank of a partition is
accessed in about 7% of the workload's cycles. The macro holds its output while ``ce_in`` is low,
so the gate changes no function, and the codebook read, the bank select and the return crossbar
into the lane register still complete in one cycle.

In layout each gate is held off the clock net while the register tree is built, then fed from
the net one buffer level above the leaf buffer nearest its macro, and placed beside the macro's
clock pin, sized ``ICGx8DC`` (41 ps into a macro pin at SS, as a leaf buffer into its flops). The
macro is then clocked with the flops around it, and the gate's enable path ends beside the
macro's own enable pin. The enable paths into the gates are timed at SS like any other; a gate
fed from the leaf buffer's own net put the banks 32 to 37 ps after the flops that launch into them
at FF (records cp-05 and cp-06).

The partition's tree in run cp-01 has 190 to 209 ps of insertion and 18.8 ps of skew, within its
300 ps share. A first top tree tried in run ec-01 gave 704 to 836 ps of insertion and 132 ps of
skew, so the top's tree has a structure of its own: a buffered trunk from the pin to the die
centre, an H to the four partition pins, the register tree below the trunk's end, and, for each
column RAM, its clock gate beside the RAM (a leaf buffer of its own until release 1.0). The tree step adds a delay buffer to the arms only while the
column's flops would come more than half a buffer after the partitions'. In ec-11 one such buffer
put the partitions' median flop 32.9 ps after the column's, and the mean arrival over both levels,
from which the port budgets count in flat timing, 30 ps after the column's port registers. In
ec-12 the arms have none. In flat timing of the signed-off layouts (cp-04 and ec-12) every one of
the 18,687 flop and macro clock pins is reached in 326.5 to 369.5 ps at SS, a skew of 43.0 ps,
and the partitions' median flop sits 8.2 ps after the column's. These figures are estimates as
far as they rest on the typical-only SRAM Liberty.

Partitions route signals on M1 to M6 and carry their grid on M1 and M2 rails with M5 and M6
straps, with supply pins on M6. The top routes signals on M1 to M7. Its grid has M8 and M9
straps 1.6 um wide at a 5.2 um pitch, and M7 straps (0.544 um, the widest M7) that carry the
mesh down to the column's M6 straps every 10 um and to the partitions' M6 pins every 2.5 um.
Supply enters through the bump array, taken as one bump per rail every 50 um (VDD at 25 + 50i,
VSS at 50 + 50i um in both directions from the die's south-west corner, 16 um pads), and these
points are the sources in the IR analysis.

The plan kept M7 free over the partitions. Two findings changed that:

* A via stack from M9 straight down to M6 leaves an M7 landing as wide as the M9 strap, over the
  640 nm maximum width of M7, and its V6 cuts closer than the rule deck's 45 nm (run ec-08:
  494 and 5,137 markers). The stacks now land on M7 straps, with V6 cuts at a 78 nm pitch.
* Sign-off draws a hardened block's current into each of its supply pins at the block's centre
  line. With M7 straps every 10 um, up to 7 um of a partition's M6 pin lay between that line and
  the nearest M7 strap of the net, and the top's drop read 2.69% (run ec-10). Over the partitions
  a pair of M7 straps now stands every 2.5 um, one pair on the centre line. The top's signals do
  not need M7 there: the partitions' pins face the column, and the buses to the west edge run in
  the channel.

* The static drop limit of 3% is split into 1% inside a partition and 2% from the bumps to the
  partition pins, because the two drops add.
* In the top's IR run each copy of the partition draws the power of the partition's own sign-off
  run at its M6 supply pins, which is how the sign-off command treats a hardened block. That power
  is 16 mW of banks plus its cells' power in the workload.
* The macros count 1.0 mW each (128x64) and 2.5 mW each (256x128), which is 16 mW a partition
  and 12.5 mW in the column.
* SLVT cells are at most 28% of the cells, about 31,000 of the estimated 112,000.

Timing is checked at SS, 0.63 V, 100 C with 5% OCV, 27 ps setup and 8 ps hold uncertainty. The
static drop is 0.46% inside a partition (cp-03) and 1.75% from the bumps to the top's cells and
partition pins (ec-11), 2.21% together against 3%.

Timing closure
--------------

Each level is closed in its own layout flow, with SS and FF loaded together from placement on.
Setup is repaired on the placement, behind the clock tree and on the global routes, to 10 ps from
the tree on; a repair whose margin is met already is left out. Hold is repaired before routing
only where it misses. An ECO stage then repairs both on the extracted routed wires, to 15 ps of
setup and 6 ps of hold at each level, legalises only the cells it added or resized, and routes
them incrementally. Each margin is kept once, where a measured correlation supports it (run record
hold-1.0): global-route estimates of hold came within 3 ps of the extraction at 95% of the
endpoints, and those of setup read 7.5 to 8 ps worse. In release 1.0 the router's hold repair also
padded endpoints that met its margin already: 2,643 hold buffers at the top, of which all 1,137 of
the ECO stage sat on endpoints that met the 5 ps margin. Release 1.1 keeps the repair to its
margin (608 hold buffers at the top in ec-17).

The register port's inputs reach their ``cfg_clk`` flops through the input buffer alone, and their
hold budget is 0 from the flop's clock. The top's ECO stage puts one more buffer in front of each
of the 23 port flops, which takes their hold at FF from +2.8 ps (ec-11) to at least +13.4 ps
(ec-12). Their setup has 2.5 ns of the 5 ns cycle to spare.

Partition links
---------------

The ``code_`` and ``result_`` links between the top and a partition are credit links. The
receiver takes every cycle with valid set, and the sender sends only while it holds a credit. A
registered valid/ready pair on both sides would lose rows when a queue fills, because the
sender's copy of ready lags.

* Code credits. ``code_queue`` has 8 row entries, and the top holds 8 code credits for each
  partition after reset.
* Result credits. ``pool_gather`` has 2 receive entries a partition, and each partition holds 2
  result credits after reset.

Two receive entries are enough because the pooled output takes at most one bag every four cycles
(four beats). A result credit returns to partition ``p`` 4 + ``p`` cycles after the send, since
beat ``p`` releases its entry. Even for partition 3 two entries carry two bags every 7 cycles,
more than the output takes. The first top synthesis had four entries a partition, and halving
them saved 2,048 flops.

Partition port timing
---------------------

Every partition input is registered inside the partition and driven from a top register, and
every output leaves a partition register and is registered in the top. Each boundary path is
therefore one register-to-register path split between the levels, and each side gets 40% of the
period, 364 ps. The budgets count from the mean clock arrival at the registers and are set in the
partition's constraints for every input and output alike.

The top's side needs about 315 ps, 35% of the period:

* clock-to-output of a ``DFFHQN`` RVT register at SS, about 95 ps
* two ``BUFx4`` stages over the 120 um from the column to the farthest partition pin, about 105 ps
* the 100 ps of skew allowed across the hierarchy
* 5% derate on the sum

This leaves the top about 50 ps of margin. The partition keeps 909 − 27 − 364 = 518 ps for each
path from a pin to its first register, and from its last register to a pin.

============================================ ========= =========== ===========
ports                                        direction ``func``    ``shift``
============================================ ========= =========== ===========
``code_*``, ``write_*``, ``result_credit``   input     364 ps      4 ns
``rst_n``, ``scan_en``, ``scan_in``          input     364 ps      4 ns
``result_valid``, ``result_data``            output    364 ps      4 ns
``code_credit``, ``status_replays``          output    364 ps      4 ns
============================================ ========= =========== ===========

1.2 GHz grade
-------------

Release 1.5 adds a speed grade of revision 3 with ``clk`` at 0.833 ns (1.2 GHz), built anew from
RTL as a drop-in for the 1.1 GHz part. Function, registers and ``ID`` (0x454D4303) are revision
3's, and every port changes in the same cycle as in release 1.4, so the hit latency stays 8 cycles
and the rate is unchanged in cycles. The top's outline, pins and pin order are release 1.4's, and
so is the partition's outline. ``cfg_clk``, the shift clock and the corners are unchanged.

The port budgets stay in picoseconds (lookup 365 ps, miss and fill 500 ps, pooled output 410 ps,
register port 2.5 ns), because the neighbours' and the network's delays do not shrink with this
block's clock. The partition's ports keep 40% of the period on each side, 333 ps, except the scan
outputs: they drive the top's ``scan_out`` ports without a top register, and those ports keep 40%
for the tester, so the partition keeps 40% of the period inside and leaves 60% (500 ps) outside.

The grade changes one unit. In ``pool_gather`` the pooled output's data clock gate opens in every
cycle in which either value of ``pool_ready`` would load the output register
(``load_if_ready | start_if_held``), and ``pool_data``, ``pool_bag``, the bag read pointer and the
head releases are each chosen by ``pool_ready`` between two values built from registers alone.
The output register still loads exactly when revision 3's ``load`` is set and holds otherwise, so
``pool_ready`` reaches only data pins, one multiplexer deep, and no longer the gate's enable.

The grade's clock plan differs in three places, each on purpose:

* every SRAM clock gate is fed through a buffer of its own, so that the tree net above it keeps
  its load and the flops below it are not delayed;
* the tag RAM's gate hangs one buffer level higher, so the tag RAM is clocked before the flops
  that its read data reaches through the tag compare in the same cycle;
* the pooled output register's gate hangs one buffer level higher, so the register launches early
  enough for the 410 ps output budget over the west channel.

Spare groups follow the spare plan at both levels and are placed with the logic, ahead of the
clock tree. The grade's figures are in the integration notes (Release 1.5).

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous inputs. Each is synchronized by two flops into its
own domain and then applied synchronously, because no ASAP7 scan flop has an asynchronous reset.
The top registers its synchronized ``rst_n`` once more for the partitions, and each partition
registers it again at its input, so a partition's reset starts and ends two cycles after the
top's.

========== ========================== ===========================================================
reset      minimum assertion          clears
========== ========================== ===========================================================
rst_n      4 ``clk`` cycles           the whole ``clk`` domain of both levels except the ``clk``
                                      half of the register handshake, then the 256-cycle tag sweep
cfg_rst_n  4 ``cfg_clk`` cycles       the ``cfg_clk`` flops and the ``clk`` half of the register
           (20 ns, 22 ``clk`` cycles) handshake
========== ========================== ===========================================================

The synchronizers are two plain flops, and the block's registered outputs take one more edge.
The outputs therefore go low at the third rising ``clk`` edge after ``rst_n`` is asserted, or at
the fourth when the first synchronizer stage misses the assertion. A transfer at one of those
edges is lost with the reset. A 4-cycle assertion leaves at least three cycles of synchronous
reset in its domain. One such cycle clears every reset flop, and the others are margin. The
partitions see the same length two registers later. ``cfg_rst_n`` must also clear the ``clk``
half of the handshake, and its 20 ns are 22 ``clk`` cycles, well above the 4 that ``clk`` needs.

``rst_n`` alone leaves the register port working, except that a new request waits until the core
is out of reset. ``cfg_rst_n`` alone leaves lookups, fills and the pooled output running and the
registers unchanged. The behaviour at the ports in each case is given in "Embedding cache
interface", section Resets. The banks and the row RAMs are not cleared by either reset.

Scan and test
-------------

The design has full scan. The flow swaps in mux-D scan flops (``SDFHx*``, whose only output is QN)
and stitches the chains, and the RTL ties ``scan_out`` to 0. Clock gates go through the
``clock_gate`` wrapper on ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. No chain
changes clock, and no chain ends on the first stage of a synchronizer. The macros are not on the
chains.

=========== ======= =====================================================================
level       chains  contents
=========== ======= =====================================================================
partition   2       the partition's flops, in two chains of about equal length
top         9       chain ``k`` (0 to 7) is a share of the top's ``clk`` flops followed by
                    chain ``k mod 2`` of partition ``k/2``, and chain 8 holds the
                    ``cfg_clk`` flops
=========== ======= =====================================================================

Top chain ``k`` enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. In the RTL, chain ``c``
of partition ``p`` is connected from ``scan_in[2p+c]`` to ``scan_out[2p+c]``, and the flow inserts
the top's share of chain ``2p+c`` ahead of it. Shift runs at 100 MHz.

A scan shift simulation through every chain and a short four-state simulation, in which no control
output is unknown after reset, are the project's own checks of the structure (``make checks``).
On the stitched netlists of runs cp-03 and ec-06 the scan check flushed 160 bits through every
chain, allowing for the inversion at each ``SDFHx*`` stage: the partition's chains have 1,471 and
1,472 stages, and the top's nine have 2,326 to 2,328 stages each for chains 0 to 7 (partition
chain included) and 60 for chain 8. The four-state run from an all-X start judged 455 ``clk``
and 80 ``cfg_clk`` edges after the resets and found no unknown control output. Each check was
also run on a broken input (a scan input tied low, a chain one flop short, a control register
without its reset) and failed there.

Protocol models
---------------

The miss and fill protocol was model-checked in Murphi before its RTL was written. ``make model``
runs both models outside CI, each with a limit of five minutes. Each model also holds planted
faults, chosen by its ``VARIANT`` constant, and ``make model`` checks that every planted fault
fails on its expected property.

===================== ============================================ =========== =======
model                 size                                         states      time
===================== ============================================ =========== =======
message model         two rows of one table in a set of one way,   278,988     7 s
(``miss_protocol.m``) 2 merge entries, 3 queue slots, 2 row
                      versions, 5 messages owed by the link
pipeline model        one set of two ways, three rows of that      87,907      30 s
(``tag_pipeline.m``)  set, 2 merge entries, 3 queue slots
===================== ============================================ =========== =======

The message model covers ``miss_merge``, ``lookup_queue``, the cache, the memory side of the link,
``rst_n`` and invalidate-all. A fill that no state expects is an error. It checks that every live
entry owes exactly one fill and a free entry none, that no two matchable entries hold one row,
that every waiting slot waits on a live entry, and that the cache holds no row older than the last
invalidate-all. Every lookup must be served its own row in request order, no older than memory
held at its invalidate-all and never a version memory has not held, and every lookup must be
served in the end.

The pipeline model takes one rule for each ``clk`` edge and follows the schedule of the top RTL
(sections Misses and fills and Fill writer). It checks that no row is in two ways of the set, that
the tag RAM is used at most once a cycle, that every waiting slot waits on a live entry and that
the miss order holds every live entry once. Every lookup must be served its own row, a lookup
accepted after an invalidate-all never a row read before it, and every fill must be written.

What the models leave out:

* The message model makes tag compare, merge and queue insertion one step, and the tag sweep
  another. Their cycle-level hazards are in the pipeline model.
* The pipeline model leaves out the table number, the bag fields, non-resident lookups, codebook
  writes and resets, which the message model covers where they touch the protocol.
* The pipeline model has one set, so the set-address multiplexer in front of the macros is not
  checked.
* The pipeline model leaves out the ``miss_valid`` register and ``miss_ready`` stalls, the code
  credits and the bag numbers. Exact occupancy replaces the admission counters, so its
  ``lookup_ready`` is high in every cycle where the RTL's is.
* The pipeline model writes at most one invalidate-all a run.

What the models found, and what had to be decided:

* The entry must stay matchable for a lookup that reads the tag word at F+2, and the slot write
  must come after the tag write at F+4, so the slots are written at F+5.
* The enqueue stage and the fill share the queue's write bus, and the fill wins. The gap leaves the
  enqueue stage empty at F+5, so nothing is lost.
* The stale bit is latched at the claim (F+1). An invalidate-all during the read-modify-write lets
  the fill write an old row at F+4, which is safe only because the sweep waits for the claim and
  the tag read and erases the row later.
* A lookup accepted one edge after the ``CONTROL`` write can still receive an old row, so the
  promise at the port holds after ``CONTROL[0]`` reads 0.
* ``lookup_ready`` needs a free merge entry for every lookup in flight, even one that will hit.
* Without the link reset an owed fill survives ``rst_n``, so the memory side of the link must be
  reset with ``rst_n``.
* Codebook writes share the fill port but never take a place in the miss order.

Each planted fault gives a counterexample, and each counterexample became a bench case.

========== ========================================= ============================================
model      planted fault                             bench case
========== ========================================= ============================================
message    link not reset with the core              ``rst_n`` with misses outstanding. An owed
                                                     fill that arrives after the reset is dropped
                                                     and flagged.
message    invalidate-all leaves live entries        Invalidate-all with misses outstanding.
           matchable                                 After the sweep a lookup of the same row
                                                     sends a new miss request and gets the new
                                                     row.
message    a hit leaves ahead of an older miss       A miss, then hits of the next bag. Lookups
                                                     leave in request order.
pipeline   slots written and entry released at F+4   A lookup of the filled row at F+1 gets its
                                                     row, ``MERGE_COUNT`` rises by 1 and
                                                     ``MISS_COUNT`` is unchanged.
pipeline   entry stops matching once claimed         Lookups of the filled row at F and F+1
                                                     raise ``MISS_COUNT`` once.
pipeline   ``lookup_ready`` low for one edge only    ``lookup_ready`` is low for the transfers
                                                     at F+2 and F+3.
pipeline   sweep does not wait for the fill writer   Invalidate-all written in each cycle from
                                                     F-2 to F+5.
========== ========================================= ============================================
