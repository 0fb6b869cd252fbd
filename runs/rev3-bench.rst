rev3-bench: revision 3's bench, mutants and CI steps
====================================================

Revision 3 adds ``STATUS.lookup_stall`` (bit 2, RW1C) and raises ID to 0x454D4303. The bench's
side of it was written from "Embedding cache specification", sections Lookup stall flag and
Resets, and from "Embedding cache interface", sections Lookups, Register port, Registers (with
its subsection Lookup stall) and Resets, and not from the RTL. These sections give the set and
clear of the flag, the edges at which ``lookup_ready`` is low, the edge at which an access is
performed and the edges at which the core reset acts. The bench is a patch on revision 2's,
applied by ``make rev3-sources``. Everything here ran on the RTL alone, at four threads.

Bench
-----

The scoreboard tracks the flag from the ports. At every ``clk`` edge it samples
``lookup_valid`` and ``lookup_ready`` as the block does, and keeps the set of values that the
flag may hold after that edge. A stall sets it, and a clearing write at a planned edge clears it
unless a stall is sampled at the same edge. The core reset holds it at 0 from the third edge that
samples ``rst_n`` low and lets go at the third edge that samples it high. At the fourth edge of
either, where the synchronizer may take one edge more, both values stay open. A clearing write
whose edge is not planned leaves the flag open until the next stall or reset settles it.

Every STATUS read in every run checks bit 2 against the values held after the edges between the
request and its acknowledge. A read at a planned edge S checks the value after S-1 alone. In the
final ``make bench`` the 12 runs made 68 STATUS reads, and every one was checked exactly. The
existing STATUS checks now leave bit 2 to this check. ID is expected as 0x454D4303 throughout.

The new test ``lookup_stall`` places its accesses at known edges with the aligned-access method
of the miss-level case. Stalls are made by offering a lookup with no item behind it at planned
edges while an invalidate sweep holds ``lookup_ready`` low. It covers:

* a read at the edge of a stall (0), and one edge after it (1)
* writes of ``0x00000001`` and ``0xFFFFFFFB`` leaving the flag set
* a clearing write alone, one edge after a stall (0), at the edge of a stall (1, the set wins)
  and one edge before a stall (1)
* hits after a clear, with no stall sampled (0), then misses whose row fills close the lookup
  port at F+2 and F+3 while lookups wait (1, with 54 of 96 held edges behind row fills in seed 1)
* ``rst_n`` with lookups offered through the reset up to the second edge that samples the
  release, read once with the request raised during the reset and once in the first
  ``cfg_clk`` cycle after it (0, with ``sweep_busy`` 1), then a lookup offered in the tag sweep
  (1)
* ``cfg_rst_n`` alone with the flag set (1 in the first cycle after), and with a stall during it
  after a clear (1)

Sign-off allows twelve runs, and the design check refused a thirteenth
(``fail bench/runs: 13 runs (at most 12)``). The new test therefore runs after
``review_ports`` in one entry, ``+test=review_ports +seed=1 +then=lookup_stall``, and starts
from both resets. Every other entry is unchanged. ``+test=lookup_stall`` alone runs as well.

Results
-------

================================================== ======================================
run                                                result
================================================== ======================================
``make bench`` (rev3 JSON), 12 runs                12 BENCH PASS, 10 s with the build
sign-off ``lock,design,bench,coverage``            4 passed, 253 s
(``build/rev3_bench``)
lines                                              99.716 %, 702 of 704
branches                                           99.013 %, 301 of 304
simulation of all runs                             2.41 s (limit 40 s)
four-state simulator, ``lookup_stall`` alone and   BENCH PASS, 2 s each
after ``review_ports``
``lookup_stall`` alone, seeds 1 to 12              BENCH PASS
================================================== ======================================

The uncovered lines and branches are the three of ``pooling_adder`` that revision 2 left. Every
line and branch of the stall flag is covered.

Mutants
-------

The sign-off draw (``--only lock,design,bench,coverage,mutants``) caught 30 of 30 over all
modules and 18 of 20 in control logic, both in ``build/rev3_mutants`` (608 s, before the failure
messages named the read) and in the CI step on the final bench (``build/ci/signoff_rev3``). The survivors are 99 and 106 of
the partition, as in release 1.1 (record ``mutants-1.2``). The draw holds no mutant of
``stall_flag``, of the STATUS read of bit 2 or of ``ID_VALUE``. Its only mutants in
``config_registers`` are in ``merge_count``, ``sweep_busy`` and the request synchronizer.

We therefore wrote nine mutants of that logic by hand, as patches on ``build/rev3/rtl``.
``make rev3-mutants`` runs every bench run on each, then ``lookup_stall`` alone, and passes only
if each mutant fails both. All nine were killed:

========================== ========== ====================================================
mutant                     runs       read of ``lookup_stall`` alone that failed
                           failed
========================== ========== ====================================================
set term dropped           11 of 12   after that stall
set on valid alone         2 of 12    after hits with no stall
clear ignoring bit 2       1 of 12    after a write of 0 to bit 2
clear before set           1 of 12    after a clearing write at the edge of a stall
reset keeps the flag       3 of 12    raised during rst_n
set over reset             1 of 12    raised during rst_n
port reset clears          1 of 12    in the first cycle after cfg_rst_n
read of bit 2 tied 0       11 of 12   after that stall
ID bit 0 at 0              12 of 12   ID at bring-up
========================== ========== ====================================================

The priority-swapped RTL and the RTL with ID 0x454D4302 stop the new test with::

   BENCH FAIL: STATUS.lookup_stall reads 0, expected 1 (read between edges 3838 and 3865, after
   a clearing write at the edge of a stall)
   BENCH FAIL: ID (0x0000) reads 454d4302, expected 454d4303 under mask ffffffff

The target was seen to fail on a patch that changes only a comment
(``rev3_zz_noop: SURVIVED every run``, exit 2). That patch was not kept.

CI
--

Three steps follow revision 2's. We timed them alone with ``CI_THREADS=4``:

================= ====== ==============================================================
step              time   what it runs
================= ====== ==============================================================
rev3-sources      1 s    ``make rev3-sources``
rev3-bench        600 s  sign-off of the meco configuration, with mutants
rev3-mutants      94 s   ``make rev3-mutants``
================= ====== ==============================================================

They add about 11.6 minutes at four threads to the 922 s that release 1.3's CI took at eight.
The whole of CI was not run for this record; release 1.4's record times every step at eight
threads.

Aliases, bits cleared apart and the release edge
-------------------------------------------------

Three mutants of ``config_registers`` passed every run of the bench above and ``lookup_stall``
alone: the clear decoded on ``address[7:0]`` only, ``stray_fill`` also cleared by
``write_data[2]``, and the flag's reset registered once more. The bench never wrote to an alias
of STATUS while the flag was set, never wrote bit 2 while ``stray_fill`` was set, and left the
third and fourth edges after a release of ``rst_n`` open. We added these steps to the test and
the model:

* With the flag at 1, writes of ``0xFFFFFFFF`` to 0x1010, 0x8010, 0x0110, 0x0090, 0x0011,
  0x0012, 0x0014 and ID, then a read that expects 1.
* A stray fill with the flag set (STATUS reads ``0x00000005``), a write of ``0x00000004``
  (``0x00000001``, so ``stray_fill`` is kept), then a write of ``0x00000001`` (``0x00000000``).
* The flag model steps the core reset's two synchronizer flops at every ``clk`` edge, so the
  reset acts exactly at the third edge that samples ``rst_n`` low and lets go exactly at the
  third that samples it high. This holds in simulation because the bench moves ``rst_n`` at least
  30 ps away from every ``clk`` edge and sign-off's gate-level runs have no delays, so the first
  stage never misses a change. The fourth edge that the interface allows is never taken here.
* A new step of ``case_stall_resets`` clears the flag, pulses ``rst_n`` with lookups held back
  and offers one probe at the third edge that samples the release. The following read must
  return 1, and the step fails unless that probe is the only stall sampled around the reset.
* A run fails when none of its STATUS reads checked the flag exactly. Every run makes at least
  one such read today. On a model changed to leave every read open, 11 runs stopped with
  ``bench: no STATUS read checked lookup_stall exactly (1 left it open)``, and the run with
  ``lookup_stall`` stopped earlier on the case's own check of its reads.

Each new mutant is now killed by ``lookup_stall`` alone and by the run that contains it:

================================ ======================= ======================================
mutant                           first bench, 12 runs    this bench, read of ``lookup_stall``
                                 and ``lookup_stall``    alone that failed
                                 alone
================================ ======================= ======================================
``rev3_clear_low_address``       every one passed        after writes of all ones to aliases
                                                         of STATUS and to ID
``rev3_stray_by_bit2``           every one passed        after a write of 1 to bit 2 with
                                                         ``stray_fill`` set (reads 0, expected
                                                         ``stray_fill`` 1)
``rev3_late_reset``              every one passed        after a probe at the third edge that
                                                         samples the release of ``rst_n``
================================ ======================= ======================================

Results, at four threads:

=================================================== ==========================================
run                                                 result
=================================================== ==========================================
``make bench`` (rev3 JSON), 12 runs                 12 BENCH PASS, 10 s with the build
STATUS reads over the 12 runs                       73, every one checked exactly (68 before)
``lookup_stall`` in its run                         25 STATUS reads checked by the case (20
                                                    before), 32 in the run
``make rev3-mutants``                               12 mutants, 0 survived, 137 s
sign-off ``lock,design,bench,coverage``             4 passed, 287 s
(``build/rev3_bench2``)
lines, branches                                     99.716 % and 99.013 %, as before
simulation of all runs                              2.73 s (limit 40 s)
four-state simulator, ``lookup_stall`` alone and    BENCH PASS, 2 s each
after ``review_ports``
=================================================== ==========================================

The sign-off draw of mutants (``--only mutants``) was not rerun, because the draw holds no
mutant of the flag and the coverage did not move. Sign-off's gate-level runs were not made.

Open points
-----------

* "Embedding cache interface" now describes revision 3 (subsection Lookup stall), and the review
  of revision 3 checked the bench's rules against it (R3 rows of the design review).
* The flag model takes the reset synchronizer as exact, which rests on gate-level runs having no
  delays. Sign-off's gate-level check of this bench on revision 3's synthesized and final
  netlists passed, 24 of 24 (``--only lock,design,bench,gatesim``, 508 s at four threads, after
  these additions).
