Top survivors of release 1.1: mutants 99 and 106
================================================

The top's mutant check in release 1.1's release run passed with two control survivors, 18 of
20 caught against a bar of 14 (``build/release/embedding_cache/mutants/mutants.csv`` of the
clean-checkout build). Both lie in the partition RTL, in ``u_partition_0``. We read each mutant
in the run's own mutated netlist, compared it with the patch that ``make mutant-proofs`` already
held for it, and repeated the proofs on the release RTL, which is unchanged since the release
commits.

The mutants as the check applied them
-------------------------------------

The check switches mutant N on with bit N of one select word (``_06496_``), so each mutant is
the single term of the mutated netlist that reads that bit:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - mutant
     - mutated netlist (``mutated.v``)
     - patch
   * - 99
     - ``_06439_ = _00429_ | _06496_[99]`` is the select of the multiplexer
       ``_06439_ ? _02851_ : _02850_`` into register ``_02850_`` and feeds nothing else.
       ``_00429_`` is start, ``_02851_`` fresh and ``_02850_`` entry_first of ``u_lane_3``.
     - ``top_99.patch``: ``(start | MUTANT) ? fresh : entry_first`` on ``u_lane_3``, exactly
       this change
   * - 106
     - ``_13946_ = _12924_[2] & _02678_[8]`` (win of lane 2 and bank 8 of its select) becomes
       ``_13946_ | _06496_[106]`` in the enable chain that ends at ``ce_in`` of
       ``u_partition_0.u_bank_8.u_macro`` and ``ENA`` of its clock gate. The address term of
       line 78 (``_13948_``, beside ``2'h2``) is a cell of its own and is not mutated.
     - ``top_106.patch``: lane 2's term of ``bank_enable[8]`` stuck at 1, address unchanged,
       exactly this change

Neither patch needed a change. A proof at the partition's ports covers the mutated
``u_partition_0`` inside the top.

The search stopped at the gated macros
--------------------------------------

Since every SRAM got its own clock gate for release 1.1, the search of ``make mutant-proofs`` no
longer ran on the partition::

   mutant-miter: a gated clock reaches pin clk of a fakeram7_128x64

``tests/scripts/mutant_miter.py`` now compares a gated macro clock by the enable of its gate, as
it already treated every gated register. The lane searches of mutants 12 and 96 and the whole
partition search of mutant 99 pass again with it.

Mutant 106
----------

Mutant 106 keeps bank 8 enabled in every cycle. Its writes and addresses are those of the
original, and it differs only in reading bank 8 in cycles where no lane was granted it. The
crossbar passes a bank's data to a lane by the registered head select, which a skipped row sets
too, so the extra reads reach the head and spare registers of a lane that takes a skipped row
of bank 8. The adders never add such an entry, but its data does enter their stage and operand
registers. The sign-off sets a mutant aside for reads that no output uses where its analysis
finishes, and at the top it left this one a survivor. The earlier record could only show that
the macro pins differ.

The search now models each macro's read register when given ``--macro-reads``. The register
loads a word shared by both copies at every edge with ``ce_in`` high, and the miter compares the
write strobe, the write address and data while writing, and the address in every cycle in
which a copy reads. As long
as both copies write alike, the two memories hold the same words, so a shared word stands for
any contents. Searched on the whole partition in this form, the mutant stayed undecided:
signal correspondence kept 6,037 of 7,824 registers, and the search reached frame 8 in its
1,800 s.

We therefore went through an intermediate copy, ``tests/mutants/lane_mask.patch``, in which
every lane stores zero instead of the crossbar's data except on an arrival that is not skipped
(parameter ``MASK_DATA``). The proof has two steps, both in ``make mutant-proofs``:

#. The masked lane equals the original lane at its ports (search on ``pooling_lane``).
#. The mutant with masked lanes equals the original with masked lanes at the partition's ports,
   with the macros' read registers modelled (``--reference-patch`` applies the mask to both
   copies).

A lane that reads the crossbar's data only on a granted, not skipped arrival takes it in the
cycle after the grant, and both copies read the bank with the same address in the granted
cycle. Signal correspondence proves that step alone and leaves no register. The search then
reports an empty miter as undecided, so the script settles such a remainder with a SAT check and
counts only ``UNSATISFIABLE`` as a proof. Because the first step holds for every input sequence,
replacing the lanes changes neither copy, and mutant 106 is an equivalent mutant at the
partition's ports and so at the top's.

Runs
----

All runs used at most 3 threads (``TOOL_THREADS=3``; the search runs on one). Times are wall
clock, Yosys's read of both copies included.

.. list-table::
   :header-rows: 1
   :widths: 30 6 9 55

   * - step
     - exit
     - time
     - verdict line
   * - top_99 at ``pooling_lane`` (equivalence checker)
     - 0
     - 5 s
     - differs at the ports of pooling_lane: done_empty (witness of 12 frames)
   * - top_106 at ``bank_arbiter`` (equivalence checker)
     - 0
     - 1 s
     - differs at the ports of bank_arbiter: bank_enable[8] (witness of 1 frames)
   * - top_106 at the partition (equivalence checker)
     - 0
     - 19 s
     - differs at macro pins of codebook_partition alone: u_bank_8.u_macro.ce_in (witness of 4 frames)
   * - top_99 search on the partition, script before this change
     - 1
     - 2 s
     - a gated clock reaches pin clk of a fakeram7_128x64
   * - top_99 search on the partition
     - 0
     - 70 s
     - Property proved. Time = 0.26 sec (5712 registers, 993 after signal correspondence; 41 clock gates, 16 macros)
   * - top_106 search on the whole partition, ``--macro-reads``
     - 1
     - 1,966 s
     - Property UNDECIDED. Time = 1800.08 sec (7824 registers, 6037 after signal correspondence)
   * - lane_mask search on ``pooling_lane``
     - 0
     - 346 s
     - Property proved. Time = 338.08 sec (906 registers, 882 after signal correspondence)
   * - top_106 search with masked lanes, ``--macro-reads``
     - 0
     - 208 s
     - Property proved by signal correspondence (remainder UNSATISFIABLE) (7824 registers, 0 after signal correspondence)

The steps are those of ``make -n mutant-proofs``. The whole-partition search, outside the
target, ran as::

   python3 tests/scripts/mutant_miter.py --hold scan_en=0 --limit 1800 --macro-reads top_106 \
     --patch tests/mutants/top_106.patch --top codebook_partition \
     --work build/mutant_proofs/miter_top_106 $(MUTANT_PARTITION_RTL)

The equivalence checker's steps are expected to find a difference (``--expect port`` and
``macro-pins``), and pass when they do. The undecided whole-partition search is not a pass, and it
is not part of ``make mutant-proofs``.

``make mutant-proofs TOOL_THREADS=3`` repeated every step of the target, those of mutants 12
and 96 included, and exited 0 after 865 s (14.4 minutes). Its summary lines::

   mutant-proof: top_99 differs from the original at the ports of pooling_lane: done_empty
   (witness of 12 frames)
   mutant-proof: top_106 differs from the original at the ports of bank_arbiter: bank_enable[8]
   (witness of 1 frames)
   mutant-proof: top_106 differs from the original at macro pins of codebook_partition alone:
   u_bank_8.u_macro.ce_in (witness of 4 frames)
   mutant-proof: result_pack_done_empty equals the original at the ports of result_pack
   mutant-miter: partition_12: Property proved.  Time =    97.40 sec (906 registers, 827 after
   signal correspondence; 2 clock gates, 0 macros)
   mutant-miter: partition_96: Property proved.  Time =   106.21 sec (906 registers, 827 after
   signal correspondence; 2 clock gates, 0 macros)
   mutant-miter: top_99: Property proved.  Time =     0.26 sec (5712 registers, 993 after signal
   correspondence; 41 clock gates, 16 macros)
   mutant-miter: lane_mask: Property proved.  Time =   341.30 sec (906 registers, 882 after
   signal correspondence; 2 clock gates, 0 macros)
   mutant-miter: top_106: Property proved by signal correspondence (remainder UNSATISFIABLE)
   (7824 registers, 0 after signal correspondence; 41 clock gates, 16 macros)
   mutant-miter: top_106 equals the original at the ports of codebook_partition, macro writes and
   read addresses included

Each new part was seen to fail on a bad input. The patches lie under
``build/mutant_proofs/bad/`` and are not committed:

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - bad input
     - result
     - exit
   * - lane 3's replays no longer counted (``port_change``)
     - asserted in frame 4, 0.03 s
     - 1
   * - bank 8 read at lane 2's word with bit 0 inverted, ``--macro-reads``
     - asserted in frame 2, 0.02 s
     - 1
   * - bank 8 written with data bit 0 inverted, ``--macro-reads``
     - asserted in frame 2, 0.01 s
     - 1
   * - lane 2 given bank 8's data where it selected bank 9, ``--macro-reads``
     - asserted in frame 12, 16.16 s
     - 1
   * - the same with masked lanes
     - asserted in frame 13, 58.37 s
     - 1
   * - ``scan_out`` tied to 01, masked lanes
     - remainder not shown UNSATISFIABLE
     - 1
   * - lanes that keep the data of skipped arrivals only (a wrong mask), on ``pooling_lane``
     - asserted in frame 3, 0.69 s
     - 1

The ``scan_out`` run predates the script's last change, after which a miter that the search
finds asserted is reported as such, without the SAT check.

What was not checked
--------------------

* As before, the searches start every register at zero and hold ``scan_en`` at 0. Other
  power-up states and scan mode are not covered. The modelled read registers also start at zero.
* The shared word stands for any memory contents, so it covers every initial content of the
  macros, but the proof leans on the comparison of writes and read addresses holding in every
  cycle, which the miter checks.
* The lane proof for the mask runs ``pooling_lane`` at its default ``ADDERS`` of 2, which is the
  partition's ``POOL_ADDERS / 4``.
* The sign-off's mutant check does not read these proofs. It will still list 99 and 106 as
  survivors at the top, and 12 and 96 at the partition.
