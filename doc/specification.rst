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

To keep accepted rows from queueing inside the block, ``lookup_ready`` is lowered when dispatch
holds no credit for the rows already accepted. This costs no rate, because the lanes set the rate.

Codebook banking
----------------

A partition holds two table slots of four subvectors of 256 codes, each a 64-bit centroid. That
is 131,072 bits. The previous plan kept them in eight 256x64 macros interleaved on ``c[2:0]``, and
the memory release withdraws that macro. We rebank onto sixteen ``fakeram7_128x64`` macros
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

Each cycle ``bank_arbiter`` takes the head code of every lane that has room in its lane buffer,
grants one lane per bank with rotating priority and leaves the losers at their heads for the next
cycle. A codebook write takes its bank ahead of any lane. ``status_replays`` counts the lanes that
lost their bank to another lane. A lane refused because a codebook write holds the bank is not
counted.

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
Fills return in the order of the miss requests, exactly one for each. The fill writer puts the
row into every queue slot waiting on its entry and, unless the entry is stale, into the victim
way of the set. The victim is the lowest invalid way, or else two bits of a free-running LFSR,
because a single-port tag RAM cannot take a replacement update on every hit. The macros have no
write mask, so the tag update is a read-modify-write of the set's word over two tag cycles.

The fill writer takes its macro cycles as gaps in acceptance (``lookup_ready`` low) and never
stalls an accepted lookup, so the latency of a hit does not depend on fills.

The main hazard is a lookup that reads a set's tag word just before a fill writes it. It misses
on the old word after the fill has cached the row. To avoid a second miss request and a second
copy of the row in the set, the entry stays matchable until no lookup that read the old word can
still reach its miss decision. Such a lookup joins the entry and takes its row from the fill. The
cycle-by-cycle pipeline model checks this window.

``lookup_ready`` falls when the queue or the merge unit could overflow for the lookups in flight.
Entries and slots are freed by fills, which always return, and by departures, which the
partitions' credits always allow, so neither can deadlock.

A lookup whose table matches neither valid slot register is accepted and reads no memory. It
passes through the queue in order with ``skip`` set, adds nothing, closes its bag if it is the
last row and is counted in ``NONRESIDENT_COUNT``. If both slots hold the same table, slot 0 is
used. A row fill that arrives with no miss outstanding is accepted, dropped and flagged in
``STATUS.stray_fill``.

Invalidate-all
--------------

Writing 1 to ``CONTROL[0]`` sweeps the tag RAM to invalid in 256 cycles, as after ``rst_n``, with
``lookup_ready`` and ``fill_ready`` low. It also marks every live merge entry stale. A stale
entry's fill serves the lookups already waiting on it, is not written into the cache, and no new
miss joins it. A lookup after the sweep therefore never receives a row that was requested before
the write. A second write of 1 during a sweep marks the live entries stale again and lets the
sweep run to its end.

Codebook writes
---------------

Codebook writes arrive on the fill port with ``fill_codebook`` set and go to partition
``s[3:2]``. The write is registered at the top at edge F+1 (F being its fill transfer), in the
partition at F+2, and written into its bank at F+3, ahead of any lane. A lookup whose code is
granted that bank at or after the write's edge reads the new word. Because the write holds the
bank at F+3, a lane that wants it then is granted at F+4 at the earliest. Any other lookup reads
the old word. It reads the whole old or the whole new centroid, never a mix.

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
pipeline with no forwarding.

* Stage 1 unpacks the BF16 input and the FP32 accumulator, orders them by exponent, aligns the
  smaller significand and adds.
* Stage 2 counts leading zeros, normalizes, rounds, applies the flush and NaN rules and writes the
  accumulator.

Alignment and normalization use logarithmic shifters. Each has five stages, and stage ``k``
passes its input or shifts it by 2\ :sup:`k` under bit ``k`` of the shift amount, so any shift
from 0 to 31 takes five multiplexer levels ("How Does a Barrel Shifter Work in One Clock Cycle?",
section Logarithmic Multiplexer Architecture). Vacated positions are filled with zeros as in a
logical shift (same document, section Executing Logical and Arithmetic Shifts). The alignment
shifter ORs every bit it shifts out into a sticky bit, and an exponent difference beyond 31
saturates, since the whole significand is then in the sticky bit.

"Barrel Shifter Control Mechanisms" (Motorola Technical Developments, vol. 6) sets the direction
of one shifter by the direction of transfer and its amount from a shift count register. We use two
fixed-direction shifters instead, a right shifter in stage 1 and a left shifter in stage 2,
because both work in the same cycle on different dimensions.

Rate and latency
----------------

The lanes set the rate. At eight adders a lane takes one centroid every two cycles, so a partition
takes at most 0.5 rows a cycle, less the cycles lost to bank replays. The target is 0.45 rows a
cycle (``rows_per_kcycle`` of at least 450) with uniformly random codes, all hits, and bags of 8
to 32 rows after a warm-up that brings every row into the cache. A bag of one row is limited by
its four output beats to 0.25 rows a cycle.

The latency bound is 9 cycles from the accepted request to the accumulators. We count it to the
accumulator write of the last dimension, which is edge 8 at eight adders. The testbench derives
it from one-row bags that hit with no conflict and no older lookup waiting, as the beat-0
transfer edge less the lookup edge less 4, the depth of the output path (edges 9 to 12).

=========== ================= ========================== ===================
adders      lane takes        last dimension written     rate target
=========== ================= ========================== ===================
8           a centroid per 2  edge 8                     0.45 rows a cycle
4           a centroid per 4  edge 10                    0.22 rows a cycle
=========== ================= ========================== ===================

At four adders a lane has one adder that takes dimensions 0 to 3 in turn, and the last dimension
is written at edge 10. That exceeds 9, so the four-adder build misses the latency bound as we count
it. The sign-off goal of 450 rows per 1,000 cycles is set for eight adders, so a four-adder build
would not meet it either.

Sizing parameter
----------------

``POOL_ADDERS`` sets the adders per partition, 8 (planned) or 4. The top instantiates the
partitions without a parameter override, so the default in ``codebook_partition`` decides.

========================== ====================================================
``POOL_ADDERS``            value
========================== ====================================================
planned                    8
chosen after synthesis     not yet decided (recorded here after the first synthesis)
========================== ====================================================

Floorplan
---------

All sizes in this section are estimates from the plan. The first synthesis replaces them.

======================== ======================= ==================
quantity                 estimate                measured
======================== ======================= ==================
partition cells          24,000 (2,800 um2)      not yet measured
top cells (own)          16,000 (2,600 um2)      not yet measured
top flops (own)          4,800                   not yet measured
all cells                112,000                 not yet measured
partition                170 x 96 um             not yet measured
top column               87 x 205 um             not yet measured
die                      435 x 205 um            not yet measured
======================== ======================= ==================

Utilization is standard-cell and macro area over core area.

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

Each partition has 379 pins, all on its 96 um inner edge. The partition pins face a macro-free
strip along each side of the column.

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

Clock and power
---------------

The ``clk`` pin is at the south edge of the column. A buffered trunk runs to the die centre and
splits into an H to the four partition clock pins, at the middle of each inner edge, and to the
column's macros and flops. ``cfg_clk`` has its own small tree in the south of the column.

The insertion limit is 600 ps from the pin to every flop and macro clock pin. We aim at 200 ps to
the partition pins and 300 ps inside a partition, and balance the top's own sinks to the same
500 ps. The remaining 100 ps is the skew allowed across both levels, so the latest sink stays at
600 ps. Every macro clock pin (25 fF, about fifty flops' load) is a sink of the register tree from
the start, balanced with the address and lane registers that talk to it. There are 69 of them.

Partitions route signals on M1 to M6 and carry their grid on M1 and M2 rails with M5 and M6
straps, with supply pins on M6. The top routes signals on M1 to M7, so M7 stays free over the
partitions, and M8 and M9 carry the top grid down to the partitions' M6 pins and the column's
straps. Supply enters through the bump array, taken as one bump per rail every 50 um, and these
points are the sources in the IR analysis.

* The static drop limit of 3% is split into 1% inside a partition and 2% from the bumps to the
  partition pins, because the two drops add.
* The top's IR run gives each partition abstract its full power, drawn at its M6 supply pins. That
  power is the partition's own sign-off power, 16 mW of banks plus its cells' workload power.
* The macros count 1.0 mW each (128x64) and 2.5 mW each (256x128), which is 16 mW a partition
  and 12.5 mW in the column.
* SLVT cells are at most 28% of the cells, about 31,000 of the estimated 112,000.

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, 27 ps setup and 8 ps hold uncertainty.

Partition port timing
---------------------

Every partition input is registered inside the partition and driven from a top register, and
every output leaves a partition register and is registered in the top. Each boundary path is
therefore one flop-to-flop path split between the levels. The budget of each port counts from the
mean clock arrival at the registers and is derived from the clock period less the setup
uncertainty. The top's share holds its register's clock-to-output, its wire from the column to
the partition pin, and the skew allowed between the top's and the partition's sinks. The
partition's share is the rest, from the pin to its first flop. The numbers are set in the
partition's constraints and entered here from them.

=================================== ========= =========================
ports                               direction budget
=================================== ========= =========================
``code_*``                          input     not yet set
``write_*``                         input     not yet set
``result_credit``                   input     not yet set
``result_valid``, ``result_data``   output    not yet set
``code_credit``                     output    not yet set
``status_replays``                  output    not yet set
=================================== ========= =========================

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous inputs. Each is synchronized by two flops into its
own domain and then applied synchronously, because no ASAP7 scan flop has an asynchronous reset.
The top passes a registered copy of its synchronized ``rst_n`` to each partition.

========== ========================== ===========================================================
reset      minimum assertion          clears
========== ========================== ===========================================================
rst_n      4 ``clk`` cycles           the whole ``clk`` domain of both levels except the ``clk``
                                      half of the register handshake, then the 256-cycle tag sweep
cfg_rst_n  4 ``cfg_clk`` cycles       the ``cfg_clk`` flops and the ``clk`` half of the register
           (20 ns, 22 ``clk`` cycles) handshake
========== ========================== ===========================================================

The first sampling edge of a synchronizer may miss the assertion, so a 4-cycle assertion leaves at
least three cycles of synchronous reset in its domain. One such cycle clears every reset flop,
and the others are margin. The partitions see the same length one register later.
``cfg_rst_n`` must also clear the ``clk`` half of the handshake, and its 20 ns are 22 ``clk``
cycles, well above the 4 that ``clk`` needs.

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
output is unknown after reset, are the project's own checks of the structure. Neither has been run
yet.

Protocol models
---------------

We model-check the miss and fill protocol in Murphi before its RTL is written. A message model
covers ``miss_merge``, ``lookup_queue`` and the fill link, and a cycle-by-cycle model covers the
tag pipeline and the fill writer with all their tables. Both run at the smallest size at which
requests collide (``make model``). Their findings, the choices the models had to make and what
they leave out are entered here after their first run. No model has been run yet.
