Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Rows R1 to R13 are the faults found, and S1 to S3 come from a second review of the fixed
plan. P1 to P3 come from release 1.0's power and area reports and were fixed for release 1.1. Every fix is in "Embedding cache specification" and "Embedding cache interface", and the
fix column says what was built.

The bench runs are named by their ``+test`` argument. Eleven exist, and all eleven pass:
``+test=workload``, ``+test=review_cache``, ``+test=review_ports``, ``+test=resets`` (seeds 1
and 2), ``+test=random`` (seeds 1 to 4), ``+test=model_cases`` and ``+test=fill_window``. The
flow runs are cp-01 to cp-04 (partition) and ec-01 to ec-12 (top), and release 1.0 rebuilt cp-04
and ec-12 from a clean checkout (commit b79a666). Their timing figures are estimates, because the
SRAM Liberty is typical only.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 32 26

   * - id
     - failing case
     - severity
     - fix as built
     - covered by
   * - R1
     - A miss closing bag 7 is accepted, and a hit of bag 8 follows a cycle later while the queue
       is still empty. The hit overtakes the miss and is summed into bag 7.
     - high
     - Every accepted lookup takes an in-order slot in ``lookup_queue``, which is passed through
       only while no older lookup waits.
     - ``+test=review_cache`` (a miss, then back-to-back hits across bag boundaries, four
       trials), ``+test=random``, message model
   * - R2
     - In a burst of hits the lanes take a centroid every two cycles, so row k reaches the adders
       at edge 8+k, beyond 9 cycles.
     - high
     - ``lookup_ready`` follows the partitions' code credits, 8 a partition, so no row waits at
       the top for a credit. The bound is stated for a hit with no older lookup waiting and no
       bank conflict.
     - ``+test=workload`` (``hit_latency_cycles`` 8, over eight conflict-free one-row probes
       sent to an idle pipeline after the sustained window)
   * - R3
     - After the warm-up misses every queued lookup read the tag RAM twice, so at most one left
       every three cycles and the rate fell to 0.33.
     - high
     - The macros are read once for each lookup. Hits keep their row in their slot, a fill writes
       every waiting slot at F+5, and the head leaves one a cycle.
     - ``+test=workload`` (520 warm-up misses from an empty cache, then ``rows_per_kcycle``
       498)
   * - R4
     - With the 24-bit tag as merge key, rows 0x0000101 and 0x0000102 of one table share a tag,
       so the second joins the first's entry and takes the wrong codes.
     - high
     - The merge key is the full ``{table, row}``.
     - ``+test=review_cache`` (rows 0x101 to 0x103 of one table and row 0x103 of another, in
       flight together), ``+test=random``
   * - R5
     - The replay counter sits at the top, but no partition port carries replays.
     - medium
     - Partition output ``status_replays``, registered, summed at the top into
       ``REPLAY_COUNT`` three edges later.
     - ``+test=review_ports`` (rows alone in the pipeline, ``REPLAY_COUNT`` read after each
       against the predicted count)
   * - R6
     - ``rst_n`` with misses outstanding. The owed fills pair with new misses after the sweep and
       cache wrong rows, or block the fill port.
     - high
     - The miss and fill link is reset with ``rst_n``. A row fill with no request outstanding is
       accepted, dropped and flagged in ``STATUS.stray_fill``.
     - ``+test=review_ports`` (``rst_n`` with 16 misses outstanding, then a stray fill),
       ``+test=resets`` (stray fills in the random start state), message model
   * - R7
     - ``rst_n`` during a register transfer clears the acknowledge after one cycle, so a transfer
       can complete from logic in reset, or be served twice.
     - high
     - The ``clk`` half of the handshake is reset by ``cfg_rst_n`` synchronized into ``clk``.
       Under ``rst_n`` a new request waits, and a raised acknowledge holds until ``cfg_req``
       falls.
     - ``+test=resets`` (each reset alone and both together in each of eight ``cfg_clk`` cycles
       of a register access, a request raised during ``rst_n``, an access in the first cycle
       after)
   * - R8
     - Invalidate-all with misses outstanding. A fill requested before the invalidate is cached
       after it and served to later lookups.
     - medium
     - Invalidate-all, performed at edge I, marks live entries stale, and an entry taken at the
       same edge. Their fills serve the lookups already waiting, are not cached, and take no new
       miss. Lookups accepted up to edge I+1 may still join such an entry: one whose compare at or
       before I matches it, and one that follows a lookup of its row, accepted one edge earlier,
       into that lookup's entry. They are served by its fill.
     - ``+test=review_cache`` (invalidate-all with 16 misses outstanding, then the rows change),
       ``+test=random``, message model
   * - R9
     - The fill's two-cycle tag update stalls an accepted hit to edge 10.
     - medium
     - The fill writer reads the tag at F+3 and writes at F+4, and ``lookup_ready`` is low for
       the transfers at F+2 and F+3. An accepted lookup is never stalled.
     - pipeline model, ``+test=review_cache`` (hits in twelve cycles around a fill, latency 8 in
       each), and the bench's assertion that every hit offered from F-1 to F+4 returns its row
       once, covered at each edge by ``+test=fill_window`` (runs/verification-m3.rst)
   * - R10
     - A 62 um column is 55% full with the five macros alone and over 70% with the top's flops.
     - high
     - Column sized from the top's flop count. At 8,586 flops it came out 98.39 um wide, on a
       die of 449.44 x 213.57 um. The receive buffers were then halved, removing 2,048 flops.
     - ec-11: column 90.67 x 215.19 um at 54.7% at floorplan, 57.6% at the end, with the
       receive buffers halved (6,906 flops). The floorplan check holds the start figure in CI.
   * - R11
     - Macro pins are on the left long side, not a short one, so a 62 um column cannot hold the
       pin channels and the strips for the partition pins.
     - high
     - Macros upright, MX in the south tier and R0 in the north, with a macro-free strip along
       each side of the column. Banks in mirrored pairs sharing pin channels.
     - cp-03 for the partition and ec-11 for the top: both route with no router violation.
       ec-07 showed the west channel overflowing when the placer weighs the pins.
   * - R12
     - Macro clock pins joined after the tree is built. 25 fF each slows a balanced leaf by about
       40 ps and nears the slew limit.
     - high
     - Every macro clock pin is a sink of the register tree from the start.
     - ec-06 to ec-12: the RAM clock pins are hung on the register tree with a leaf buffer
       each. Flat timing on cp-04 and ec-12 gives 326.5 to 369.5 ps of insertion over every flop
       and macro pin at SS and 43.0 ps of skew, and 89.7 ps from the earliest early-derated
       arrival to the latest late-derated one (ec-08 had 111.9 ps there, ec-11 110.3 ps).
   * - R13
     - Latency counted to the first adder stage. Dimensions 2 and 3 are written a cycle later, so
       the one-cycle reserve is not there.
     - medium
     - Latency is counted to the last accumulator write. The west slice drives the macros
       directly and one link register is removed, so the write is at edge 8.
     - ``+test=workload`` (``hit_latency_cycles`` 8), the specification's pipeline table
   * - S1
     - Address and data may change up to 2.5 ns after the ``cfg_clk`` edge, but the request
       crosses into ``clk`` with no ``cfg_clk`` register ahead of it. A write can sample the
       address and data before they arrive.
     - high
     - ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are registered in ``cfg_clk``
       flops at the port, and the crossing starts from them. The address and data paths into
       ``clk`` are bounded to one ``clk`` period.
     - ``+test=review_ports`` (sixteen accesses with address and data 0.1 to 2.5 ns late), and
       the crossing and constrained checks of the top's whole sign-off runs (ec-08 to ec-12),
       which pass.
   * - S2
     - The top's IR analysis sees no load from the partitions, so the drop in M8, M9 and the vias
       caused by partition current is counted at neither level.
     - medium
     - At the top the sign-off command gives each copy of a hardened partition the power of the
       partition's own sign-off run, drawn at its M6 supply pins. The top's IR analysis uses that default.
     - ec-11 and ec-12: the top's IR check passes at 1.75% (limit 2%), fed at the bumps, with
       each partition counted at the 73.1 mW of its own run (cp-03 and cp-04, 0.46% inside),
       2.21% in all against 3%. ec-10 showed how that current is drawn: into each M6 pin at the partition's
       centre line, which the top's M7 straps over the partitions now meet.
   * - S3
     - ``code_`` and ``result_`` as valid/ready pairs registered on both sides lose rows when a
       partition's queue fills, because the top's copy of ready lags.
     - high
     - Both are credit links. The receiver takes every valid cycle and returns a registered
       credit pulse. ``code_queue`` has 8 rows, and ``pool_gather`` 2 receive entries a
       partition, enough for one bag every four cycles.
     - ``+test=review_cache`` (a miss at the queue head with bank-colliding hits behind it,
       ``pool_ready`` high 96 cycles in 256 in two of four rounds), ``+test=random``
   * - P1
     - Every SRAM takes ``clk`` ungated, and the macros' Liberty charges clock energy on every edge
       with no condition. In the workload one bank of a partition is accessed in about 7% of
       cycles, yet the macros drew 213.5 of the block's 328.9 mW (release 1.0's power report).
     - high
     - Each SRAM wrapper clocks its macro through the project's ``clock_gate``, enabled by the
       macro's ``ce_in`` and opened by ``scan_en``. In layout each gate hangs one buffer level
       above the flops' leaf buffers, beside its macro, so the macros are clocked with the flops.
     - the sign-off power check on the workload (records cp-11 and ec-22), the bench's eleven runs
       with unchanged figures, sign-off's equivalence and gate-level runs, flat timing (clock
       insertion and skew over every flop and macro pin)
   * - P2
     - The top's hold repair added 2,643 buffers in release 1.0, about 7% of its cell area, most
       of them on endpoints that already met the margin (run record hold-1.0).
     - medium
     - The router's hold repair keeps to its margin; hold is repaired before routing only where
       it misses, and its margin is kept once, in the ECO stage on extracted wires, sized from
       the measured correlation of the flow's timing with sign-off's.
     - run record hold-1.0 (census and correlation), ec-22 (hold buffers and cell area), the
       sign-off goals on cell area and hold
   * - P3
     - With the SRAM gates the top's synthesis put ``pool_ready``, which crosses the die from the
       west edge, five gates deep in front of the pooled output's clock gate, and setup missed
       there by 38 to 43 ps (ec-14).
     - medium
     - ``pool_gather`` writes start and the pooled output's load as ``pool_ready``'s choice
       between two terms of registers alone.
     - the bench's eleven runs, the sign-off setup figure of the top (ec-22)

Revision 2 review
-----------------

Revision 2 (release 1.2) adds ``MISS_LEVEL`` and the new ``ID`` as an ECO on release 1.1's routed
top. The change ("Embedding cache interface", subsection Miss-merge level, and "Embedding cache
specification", section Miss-merge level), the RTL patch and the ECO ("Revision 2 as a functional
ECO") were read by a reviewer with no part in them, against the customer's request and the ECO's
first build outputs, before the revision's bench existed and while the ECO's first sign-off run
was going. R2-1 to R2-14 are its findings. The last column gives what now covers each, with the
run that shows it. The ``miss_level`` bench runs are the revision's twelfth run,
``+test=miss_level``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 49

   * - id
     - finding
     - severity
     - covered by
   * - R2-1
     - No bench patch existed, so the bench, the reference model and the unknown-output check
       still expected the old ``ID``, 0x0038 was still listed unmapped, and nothing tested the
       new logic.
     - must fix
     - ``eco/tb.patch``: the new ``ID``, 0x0038 mapped (0x003A, 0x003C and 0x1038 added to the
       unmapped list), ``MISS_LEVEL`` in the reset-value check, and ``+test=miss_level``
       against the bench's own occupancy model. The reference model has revision 2 and its
       tests. The unknown-output check takes the revision's ``ID`` and fails on the old one.
       All twelve runs pass on the RTL and in sign-off's gate-level runs (eco-01).
   * - R2-2
     - The edge table and the outcomes of a write that meets an allocation or a fill were
       specified but untested.
     - must fix
     - ``+test=miss_level`` aligns register accesses to known ``clk`` edges and checks a write
       at an allocation's step edge, at a release's step edge and one edge before a release,
       reads at a step edge and one edge after it, 16 entries live, stale entries across an
       invalidate-all, a stray fill, writes to 0x003A, 0x003C and 0x1038, and ``rst_n`` in
       traffic with the first access after it. Eight hand-made mutants of the new logic (write
       ignored, live one edge early or late, peak compared before the step, write taking the
       old live, partial address decode, peak not reset, write clearing peak) each fail it.
   * - R2-3
     - "Outstanding" reads two ways. The customer asks for the entries that hold an outstanding
       miss request, and the interface elsewhere counts a request as outstanding from its
       transfer on the miss link, while ``live`` counts each entry from the miss that takes it
       until the fill releases it.
     - must fix
     - Closed at release 1.3. The customer confirmed the occupancy reading: ``live`` counts the
       merge entries in use, from allocation until the fill releases them, whether or not their
       request has been transferred. "Embedding cache specification", section "Miss-merge
       level", and "Embedding cache interface", subsection "Miss-merge level", state it.
   * - R2-4
     - The population count had little setup margin after routing: +10.0 ps on
       ``live_count[3]`` in the flow's extraction, and the script judged the patch only before
       routing.
     - must fix
     - Sign-off's own extraction reads ``live_count[3]`` at +25.3 ps and the block at +21.0 ps
       at SS, over the 15 ps goal (eco-01). The two extractors differ (runs/extraction-1.2.rst),
       so the routed patch is judged by sign-off, and the script's post-route figure is only
       reported.
   * - R2-5
     - The repair buffered start nets that gained new pins, and start loads moved behind the
       new buffers (``load_slew15362`` on ``u_config_port.address[1]``), contrary to "only the
       new logic".
     - should fix
     - The ECO note now says so. Sign-off's endpoint lists of release 1.1 and of the ECO are
       compared endpoint by endpoint in eco-01.
   * - R2-6
     - The 15 new flops hang on one leaf, which grows from 34 to 49 sinks, and [frozen] does
       not judge latency or slew.
     - should fix
     - Sign-off's clock checks on the ECO (eco-01) and flat timing of the ECO's top with the
       partitions (insertion and skew over every flop and macro pin).
   * - R2-7
     - [frozen] sees little of the rewiring, and the except list was written by hand from the
       ECO's outputs.
     - should fix
     - ``make eco-except`` writes the list from the ECO's own lists, and the own check
       ``check-eco-except`` fails when the committed list differs (seen to fail on a list with
       one name removed). A goal holds ``cells_resized`` at 0. The removed cells' fan-out was
       traced by the review to the ten changed ``read_data`` inputs alone.
   * - R2-8
     - Nothing tied the ECO's start to release 1.1 as signed off.
     - should fix
     - ``eco/start.sha256`` holds the checksums of release 1.1's top DEF, netlist and chain
       report and of the partition's DEF, from its clean-checkout runs. make checks them before
       the cone patch and stops on a difference (seen to fail on an edited sum).
   * - R2-9
     - Scan chain 0 grows from 856 to 871 top flops (2,342 bits with partition 0's chain). The
       new length is even, so ``scan_out[0]`` no longer delivers its bits inverted.
     - should fix
     - The scan shift check on the ECO's final netlist passes at the new length (eco-01), and
       "Integration notes", section Scan, gives release 1.2's chains.
   * - R2-10
     - The ECO note's figures named no run, and the make changes it described were not
       committed.
     - should fix
     - Run record eco-01, and the note's figures name it.
   * - R2-11
     - The write decode reaches ``miss_peak`` only behind the write qualifier in this netlist,
       which keeps a changing ``cfg_clk`` address from glitching the peak. Nothing holds that
       structure.
     - note
     - Covered at release 1.3 by an own check on the final netlists of both levels (``make
       check-crossing-glitch``, part of ``make checks``). Each receiving register's data pin and
       each clock-gate enable is evaluated in three-valued logic with the held bits unknown, the
       receiving domain's qualifier registers at every inactive combination, ``scan_en`` at 0 and
       every other input free, and the solver must show that the pin is never unknown. The
       qualifier is the RTL's capture condition: the synchronized request high with the
       acknowledge still low in ``clk``, and the synchronized acknowledge high with ``cfg_ack``
       still low in ``cfg_clk``. On release 1.2's top, the 22 ``cfg_clk`` bits left in the netlist
       reach 66 ``clk`` registers, ``miss_peak`` among them, and the 32 ``read_data`` bits reach
       the 32 ``cfg_rdata`` registers; all 98 are proved, and the same holds on release 1.3's top.
       The partition has one clock domain. The check fails on a copy of the top whose
       ``slot0_valid`` takes ``write_data[31]`` past the qualifier, and names that path
       (``make check-crossing-glitch-fault``). It assumes the protocol, that held bits change only
       while the receiving qualifier is inactive, which the bench checks.
   * - R2-12
     - Release 1.2 is not a metal-only change: the new cells sit in the base layers.
     - note
     - Stated in the ECO note and in "Integration notes".
   * - R2-13
     - ``live`` is not the headroom that ``lookup_ready`` uses, and "RO/W" was defined nowhere.
     - note
     - The interface defines RO/W. The relation to ``lookup_ready`` is stated in the
       subsection.
   * - R2-14
     - The changed-register detection is a pre-filter, and the proof is sign-off's.
     - note
     - Sign-off's equivalence and RTL checks pass on the ECO (eco-01). The cone patch flags a
       deliberately altered unchanged register (``slot0_table[1]``, two inputs of its gate
       swapped: 11 changed registers) and stops on a removed one (eco-01).

Revision 3 review
-----------------

Revision 3 (release 1.4) adds ``STATUS[2]`` ``lookup_stall`` and ``ID`` 0x454D4303 as a metal-only
ECO on release 1.3's spares. The change ("Embedding cache interface", subsection Lookup stall, and
"Embedding cache specification", section Lookup stall flag), the reference model, the bench patch
and the ECO plan ("Spare cells", sections Using the spares and Revision 3, with the final netlist
of meco-01) were read by a reviewer with no part in them. The reviewer evaluated the three
next-state functions that the ECO touches (the flag, ``read_data[2]`` and ``read_data[0]``) over
every address and every value of their other inputs, against revision 3's RTL, and found no
difference; the same script fails on a copy that keeps revision 2's ``ID`` and on one that moves
the clear to 0x000C. The taps, the clock leaf, the reset polarity, the scan enable and chain
position, shift mode and the held cross-domain data were traced and found as planned. R3-1 to
R3-9 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 49

   * - id
     - finding
     - severity
     - covered by
   * - R3-1
     - The bench never writes an address that aliases STATUS in its low bits, so an RTL that
       decodes the clear on ``address[7:0]`` passes all twelve runs. The layout's clear uses the
       full 16-bit decode.
     - must fix
     - With the flag at 1, the revision-3 test writes 0xFFFFFFFF to 0x1010, 0x8010, 0x0110,
       0x0090, 0x0011, 0x0012, 0x0014 and 0x0000 and expects it still set. The hand-made
       mutant ``rev3_clear_low_address`` passed every run before and now fails ``lookup_stall``
       alone (``make rev3-mutants``, run record rev3-bench).
   * - R3-2
     - No test shows that a write of 1 to bit 2 leaves ``stray_fill`` set, so an RTL that clears
       ``stray_fill`` on ``write_data[2]`` too passes.
     - must fix
     - A stray fill with the flag set reads 0x5, a write of 0x4 then reads 0x1 and a write of
       0x1 reads 0. The mutant ``rev3_stray_by_bit2`` passed before and fails now (rev3-bench).
   * - R3-3
     - meco-01 blamed a rerouted wire for the 1.7 ps lost at the worst input path. The flag is a
       new port register, so sign-off re-chose the register nearest the mean clock arrival, and
       every ``clk`` input path is read 1.7 ps tighter. Setup keeps 0.2 ps over its goal.
     - should fix
     - meco-01 and "Integration notes" (Release 1.4) give the cause, with the reference registers
       and the external-delay lines of both setup reports. The SPEF comparison shows no coupling
       change on the path. The figure stands; no layout change was made for it.
   * - R3-4
     - The bench accepts either of two edges after a reset release, so a flag whose reset is
       registered once more survives.
     - should fix
     - The bench's flag model follows the core reset's two synchronizer flops edge by edge, and
       a lone lookup offered at the third edge after the release must set the flag. The mutant
       ``rev3_late_reset`` fails now (rev3-bench). Sign-off's gate-level check runs the twelve
       runs on revision 3's synthesized and final netlists with this model and passes, 24 of 24.
   * - R3-5
     - The interface's ``rst_n`` row named an edge at which ``lookup_ready`` falls, which does not
       exist while it is already low, and the read after a clear described an access that the
       handshake cannot make.
     - note
     - Both restated in edges: the third or fourth rising edge after ``rst_n`` is asserted, and a
       read at a later edge R returns 0 unless a stall was sampled from W to R-1.
   * - R3-6
     - The specification's "nothing else changes" left out that chain 5 grows by one flop and its
       output polarity flips.
     - note
     - The specification points to the integration notes' Scan section, which gives 856 and
       2,328 flops and the new polarity.
   * - R3-7
     - Group 18 gives up two of its three NOR2 cells, against the rule of keeping two of a kind
       where the group can; a NAND2 and an inverter would have served for one of them.
     - note
     - Listed as a weakness. The metal is not changed again for it. Group 18 keeps one NOR2,
       and group 20, 15 um away, keeps its three.
   * - R3-8
     - Outside the revision-3 test, a STATUS read whose flag value the bench leaves open passes
       silently, so a regression of the bench's flag model would go unseen.
     - note
     - A run fails when none of its STATUS reads checked the flag exactly, which was seen on a
       copy of the bench that left every read open. All twelve runs check their 73 STATUS reads
       exactly.
   * - R3-9
     - The reference model reads STATUS bits 0 and 1 as 0 and does not model ``lookup_ready``, so
       nothing compares its STATUS with the block's during the tag sweep.
     - note
     - The model's limits are stated in its revision notes; the bench compares STATUS with its
       own model at every read.

1.2 GHz grade review
--------------------

The grade (release 1.5) changes ``pool_gather`` and the clock plan ("1.2 GHz grade: plan of
changes"). The plan and the RTL patch were read by a reviewer with no part in them, against
revision 3's ``pool_gather``, the specification's and the interface's text on the pooled output,
the partition links, resets and scan. The reviewer proved the grade's ``pool_gather`` equal to
revision 3's at every port and cycle with the equivalence checker (both ways from any power-up
and from one reset cycle, ``scan_en`` held at 0; three mutants found different with witnesses
of 8 to 14 cycles, and a redundant-term control found equal), ran both modules side by side in
one four-state simulation over 155,820 cycles (eight seeds, five back-pressure patterns, resets
mid-bag, free inputs and an unknown ``pool_ready``), and ran the locked bench on the grade's RTL
(12 of 12 runs). These checks are kept as ``make GRADE=1200 check-grade-pair``, one of the
grade's own checks. The reviewer read the flow scripts, constraints and sign-off configurations
without running a flow. G-1 to G-15 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 49

   * - id
     - finding
     - severity
     - covered by
   * - G-1
     - No fault found. Every port of the grade's ``pool_gather`` equals revision 3's in every
       cycle with ``scan_en`` at 0: no beat dropped or repeated under any back-pressure, no bag
       split, every bag number with its data, the gate open whenever the register must load.
     - note
     - ``make GRADE=1200 check-grade-pair``: the proofs and the side-by-side simulation.
   * - G-2
     - With ``scan_en`` high both gates are open; revision 3's register then takes the head beat
       each cycle and the grade's holds. After the scan swap ``scan_en`` selects the scan input,
       so the layout is not affected.
     - note
     - The plan states that its table holds with ``scan_en`` at 0. The proof with ``scan_en`` free
       finds the difference, as it must.
   * - G-3
     - With ``pool_ready`` unknown in four-state simulation, the grade's ``pool_bag`` and
       ``pool_data`` go X where revision 3's ``if`` keeps a value, and ``pool_bag`` stays X
       through a reset until the next bag starts, while ``pool_valid`` is 0.
     - note
     - No change: both registers are payload, read only with ``pool_valid`` set. The X check of
       the control outputs passes on the grade's RTL.
   * - G-4
     - The plan named ``make grade-mutants``, which did not exist, and no listed check compared
       the grade with revision 3.
     - fault
     - ``check-grade-pair`` (proofs and paired simulation, with their mutants) joined the grade's
       own checks and CI. ``grade-mutants`` holds hand-made mutants of the change that the
       bench must kill.
   * - G-5
     - The plan's figures cited run records that did not exist yet, and cited one by file name.
     - fault
     - Records g1200-01 to g1200-08 are in the run index; the plan cites them by title.
   * - G-6
     - Raising the data gate makes ``pool_data`` capture earlier as well, and the RTL change puts
       ``pool_ready`` on all 271 data and bag inputs, so that path meets the early clock; the
       grade's clock script still said that the register's inputs had most of a cycle.
     - risk
     - The comment is corrected. Sign-off's setup for ``pool_ready`` into ``pool_data`` on the
       routed top is in g1200-08.
   * - G-7
     - Hold at the ``pool_data`` ports is not discussed: an early launch against a minimum
       output delay of 0 may need hold buffers on those outputs.
     - risk
     - Sign-off's hold at FF on the routed top, with the ports' worst, is in g1200-08.
   * - G-8
     - The cycle table left out ``scan_en`` and ``pool_bag``, and had an impossible row; the
       gate's ``start_if_held`` term is redundant.
     - note
     - Table and text corrected; the proof's equal control shows the redundancy.
   * - G-9
     - ``make GRADE=1200 bench`` compiled revision 1's ``pool_gather`` at the grade's period.
     - risk
     - The bench's design file follows the part (``designs/embedding_cache_1200.json``).
   * - G-10
     - The data gate now opens in stalled cycles while ``pool_valid`` is set, which the power
       workload (``pool_ready`` high) does not exercise.
     - note
     - Stated in the plan's Costs and in the README's weaknesses; no back-pressured power run.
   * - G-11
     - ``pool_gather`` grows by about 1,080 cells and 83 um2 in a stand-alone synthesis for area.
     - note
     - Figures in the plan's Costs.
   * - G-12
     - Two of the plan's figures did not follow from one another (the tag RAM's clock figures and
       the raised gate's gain).
     - note
     - Each figure now names its run and reference.
   * - G-13
     - Revision 3's comment still said that ``start`` and ``load`` keep ``pool_ready`` one gate
       from the data clock gate.
     - note
     - Corrected in the grade's patch.
   * - G-14
     - The review read the patch of commit f789497; commit d39bf7a added the bag pointer's and
       the releases' arms.
     - note
     - The proofs and the paired simulation passed on d39bf7a's patch as well, and
       ``check-grade-pair`` runs on the released patch in ``make signoff``.
   * - G-15
     - The interface gave ``clk`` as 0.909 ns only.
     - note
     - The port table gives the grade's 0.833 ns beside it.
