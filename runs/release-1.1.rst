Release 1.1: what was run
=========================

Release 1.1 gates each SRAM's clock (RTL frozen at bdd6ee6) and recovers the top's hold padding
(run record hold-1.0). Its candidate is the layout pair cp-11 and ec-22.

What was run
------------

1. A clean clone of commit 6551e6e, with an empty build folder, built both levels through GDS
   and the partition's views (``make gds-embedding_cache views-codebook_partition``) in 460 s. Its
   final DEFs equal those of the working build byte for byte (its GDS differ only in the header's
   date). That commit's top lacked ec-22's last change (constraints read again in the top's ECO
   stage, commit 5a2cb0b).
2. In the working build, at the layouts of 5a2cb0b: ``signoff run signoff/codebook_partition.toml
   --record`` and ``signoff run signoff/embedding_cache.toml --record`` (results in cp-11 and
   ec-22), then ``make flat-timing``, ``make own-checks`` and ``make handoff`` (below).

What was not run
----------------

The release run that the release asks for, from a clean checkout with an empty build folder
(``make signoff``, then ``signoff run --release`` on both levels, then ``make handoff``), was not
made: after the last layout change (5a2cb0b) the session had not the two hours it takes. Release
1.1 is therefore a candidate, not a release; release 1.0 (b79a666) stays the last release.

Verdicts and figures
--------------------

* Partition (cp-11): SIGNOFF PASS, 28 passed; every release 1.1 goal met: 28.3 mW, 3,192.4 um2,
  setup +43.9 ps, hold +5.3 ps, die 17,402 um2.
* Top (ec-22): SIGNOFF FAIL (levels, goals): hold +0.6 ps against the 5 ps goal, and a levels
  check whose cause was not found. Block power 138.4 mW (the power check run again), cells
  4,116.6 um2, setup +15.2 ps, die 96,188 um2.
* Flat timing: setup -3.1 ps at SS on an output port (goal +15: missed), hold +5.4 ps at FF,
  insertion 329.8 to 395.3 ps, skew 65.5 ps. SLVT share, scan shift and unknown-output checks pass.
* make handoff was not run on release 1.1: it needs PASS reports of both levels. The read-back
  now compares the 100 worst endpoints of each check; it has not yet been seen to run or to fail.

Against release 1.0: partition power 73.1 to 28.3 mW, block 328.9 to 138.4 mW; cells 3,156.3 to
3,192.4 um2 (partition) and 4,373.9 to 4,116.6 um2 (top); the top's hold buffers 2,643 to 1,158.
