verification-m3: mutant proofs and the fill-window assertion
===========================================================

This record covers two pieces of verification on the frozen RTL. The four mutants that survived
the last whole sign-off runs were compared with the original RTL, and the bench gained an
assertion on hits in a row fill's tag read-modify-write window (review row R9) with a cover of
each cycle of that window.

Fill-window assertion (R9)
--------------------------

We derived the window from "Embedding cache specification", sections Fill writer and Data flow
and pipeline. A claimed row fill transferred at edge F reads its set's tag word at F+3, writes it
at F+4 and releases its entry at F+5, and lookup transfers at F+2 and F+3 are refused. A lookup
transferred at edge E reads the tag word at E+1. The lookups first offered from F-1 to F+4
therefore reach the tag RAM from F to F+5, around the fill's read and write. Those offered at
F+2 and F+3 are taken at F+4.

The bench follows every claimed row fill. Each one-row resident lookup first offered in the window
must return exactly one bag of four beats carrying its own row, and no second bag of its number.
The check is active in every run. In the new run a lookup that has not returned within 400
cycles of its trial's start fails it. The new run ``+test=fill_window`` holds the fill of one miss in each of 18 trials and
offers a burst of four one-row lookups starting at each edge of the window in turn: a cached row
of the fill's set, the filled row and a cached row of another set. Each set keeps a free way, so
the fill evicts nothing. The run fails when any edge of the window has no checked hit of the
fill's set.

Cover of ``+test=fill_window +seed=1``, by the edge at which the lookup was first offered:

================  =====  =====  =====  =====  =====  =====
lookups           F-1    F+0    F+1    F+2    F+3    F+4
================  =====  =====  =====  =====  =====  =====
same-set hits     1      3      3      4      1      1
filled row        1      2      3      4      1      1
other-set hits    1      1      3      4      1      1
================  =====  =====  =====  =====  =====  =====

The other runs reach the window too, without a bound on the cover: ``+test=review_cache`` checked
3 same-set and 19 other-set lookups, ``+test=model_cases`` 6 of the filled row, the random runs 3
to 7 each and the reset runs 1 and 2.

The assertion was seen to fail on a bad input. With the bench's expected row shifted by one
subvector, in a copy under ``build/h1_demo/``, the run stopped at the first lookup in a window::

   BENCH FAIL: R9 assertion: lookup 3 of {table 5, row 0x00a0028} offered at F-1 of the fill at
   edge 1575, beat 0: expected c1e4bebebe93bf...4c053bd86, seen 3e86c0e8c144c1...be48bee2

A copy of the RTL whose fill writer releases the entry at F+4 (a planted fault of the pipeline
model) failed in the scoreboard first, on a warm-up bag outside any window.

Sign-off checks with the new run (``--only design,bench,coverage -j 2``)::

   build/h1_bench     PASS design 14 of 14, bench 15 of 15, coverage 3 of 3
                      11 runs (at most 12); lines 99.705 %, branches 98.966 %
   build/h1_bench_cp  PASS design 14 of 14, bench 14 of 14, coverage 3 of 3
                      lines 99.19 %, branches 97.391 %

The eleven runs take 6.2 s together at the top and 7.4 s at the partition, and
``+test=fill_window`` takes 0.23 s. It also passes in the four-state simulator
(``make bench-sim``).

Mutant proofs
-------------

Each mutant is rebuilt under ``build/mutant_proofs/`` from a patch in ``tests/mutants/``, and
``make mutant-proofs`` repeats every step below. The lane mutants touch one instance, so their
patches add a ``MUTANT`` parameter to ``pooling_lane`` and set it on ``u_lane_2`` or
``u_lane_3``. The equivalence checker compares the synthesized mutant with the original RTL, with
the SRAM macros as boxes compared at their pins and ``scan_en`` held at 0. Synthesis proves its
netlist equal to the mutated RTL in every case.

All four differ at their own module's ports, so the partition's ports decide:

=========  ===============  ===========================================================
mutant     module           difference at the module's ports
=========  ===============  ===========================================================
cp 12      pooling_lane     ``done_empty``, witness of 10 cycles
cp 96      pooling_lane     ``done_empty``, witness of 10 cycles
top 99     pooling_lane     ``done_empty``, witness of 12 cycles
top 106    bank_arbiter     ``bank_enable[8]``, witness of 1 cycle
=========  ===============  ===========================================================

At the partition the equivalence checker left the three lane mutants undecided. It found no
relation between the registers in 8 to 9 minutes each, because the mutated lane loads its head
registers while the head is empty, so they hold other values than the original's exactly when
nothing reads them. An undecided proof is no pass, so a reachability search stands in
(``tests/scripts/mutant_miter.py``). Yosys reads both copies and turns each clock gate into the
enable of its registers and each macro into ports, with read data shared by both copies and
every other pin compared. ABC then merges equal registers and runs property-directed
reachability (pdr) on the miter. Every register starts at zero, as in the sign-off's own mutant
proofs, and ``scan_en`` is held at 0 as in function. With ``scan_en`` free, the search on the
partition for mutant 12 found a difference in ``result_data`` 18 cycles in, on a trace that raises
``scan_en`` mid-run. We read it as scan mode opening the result buffer's clock gates, so that
they load a rounding masked by a ``done_empty`` that ``done`` does not qualify.

Results at the partition's ports:

=========  ==============================================================  =========================
mutant     result                                                          verdict
=========  ==============================================================  =========================
top 99     whole partition searched: ``Property proved`` (5,712 registers,  equivalent
           993 after merging)
cp 12      whole partition: no answer after 3,000 s. Shown in two parts:    equivalent
           the lane equals the original with ``done_empty`` compared only
           while ``done`` is high (``Property proved``, 171 s), and
           ``result_pack`` equals a copy that reads ``done_empty`` only
           together with ``done`` (equivalence checker)
cp 96      the same two parts (``Property proved``, 178 s)                 equivalent
top 106    the checker's only reported difference is ``ce_in`` of           survivor
           ``u_bank_8.u_macro`` in the fourth cycle
=========  ==============================================================  =========================

The summary lines::

   mutant-miter: top_99: Property proved.  Time =     0.39 sec (5712 registers, 993 after signal
   correspondence; 25 clock gates, 16 macros)
   mutant-miter: partition_12: Property proved.  Time =   171.44 sec (906 registers, 827 after
   signal correspondence; 2 clock gates, 0 macros)
   mutant-miter: partition_12 equals the original at the ports of pooling_lane, done_empty where
   done is 1
   mutant-miter: partition_96: Property proved.  Time =   177.96 sec (906 registers, 827 after
   signal correspondence; 2 clock gates, 0 macros)
   mutant-proof: result_pack_done_empty equals the original at the ports of result_pack
   mutant-proof: top_106 differs from the original at macro pins of codebook_partition alone:
   u_bank_8.u_macro.ce_in (witness of 4 frames)

The whole-partition search for mutant 12 (``--limit 3000``) ended::

   Reached timeout (3000 seconds) in frame 8.
   Property UNDECIDED.  Time =  3000.13 sec

``make mutant-proofs`` took 11.5 minutes and passed. The lane searches took 116 and 118 s when
run alone and 171 and 178 s in the make run, beside other jobs.

The two parts make a proof for mutants 12 and 96 because a lane's outputs go nowhere but to the
bank arbiter (``room``) and to ``result_pack`` (the rest), and ``result_pack`` reads
``done_empty`` only through the rounding that it stores while ``done`` is high. The lane's other
outputs are compared in every cycle. Mutants 12, 96 and 99 are therefore equivalent mutants at
the partition's ports, and so at the top's.

Mutant 106 raises the enable of bank 8 in every cycle. Its address pins then carry the OR of the
granted words, which is 0 while no lane is granted bank 8, so the macro reads word 0 and nothing
takes the data: a lane takes bank data only in the cycle after a grant, and a granted read enables
the bank in both designs with the same address. No port can show it, and it stays a survivor of
the kind that the sign-off sets aside for RAM pins while idle. We did not prove that no port shows
it, since that needs the macro's contents in the search.

Both scripts were seen to fail on a bad input, a patch that stops counting lane 3's replays in
``status_replays`` (``build/mutant_proofs/bad/port_change.patch``), and the search also on
mutant 99's lane without the ``done`` mask::

   mutant-proof: port_change FAILED (exit 1: not equivalent), see .../mutant_proofs/bad/equiv
   mutant-miter: port_change: Output 0 of miter "miter" was asserted in frame 4.  Time =     0.04 sec
   (5712 registers, 259 after signal correspondence; 25 clock gates, 16 macros)
   mutant-miter: top_99_unmasked: Output 0 of miter "miter" was asserted in frame 4.  Time =
   0.01 sec (906 registers, 14 after signal correspondence; 2 clock gates, 0 macros)

The sign-off's mutant check, rerun with the new bench run (``--only mutants -j 4``), draws the
same mutants and passes with the same survivors::

   build/h1_mut_cp  PASS mutants  all 29 of 30 caught, control 19 of 20 caught (1 set aside)
   build/h1_mut     PASS mutants  all 30 of 30 caught (1 proved equivalent, 1 set aside),
                                  control 18 of 20 caught

What was not checked
--------------------

* The search covers runs from all-zero registers with ``scan_en`` at 0. Runs from other power-up
  states and scan mode are not covered, as in the sign-off's own mutant proofs.
* The proof of mutants 12 and 96 rests on the two parts and on reading the partition's wiring of
  the lane outputs, not on one search of the whole partition, which gave no answer in 3,000 s.
* The macro read data is a free input shared by both copies. It is not tied to a memory, which is
  sound for equal pins but says nothing about mutant 106 at the ports.
* The sign-off's mutant check still lists the four survivors, since it does not read these proofs.
