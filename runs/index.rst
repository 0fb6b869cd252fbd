Runs
====

One row a run of the physical flow. WNS and TNS are setup at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 27 ps uncertainty; hold is at the fast corner where a row says so. Placement
rows use ideal clocks. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilisation
   * - cp-01
     - partition
     - detailed route
     - +30.6 placed, +22.0 extracted
     - 0
     - -4.5 at FF (input ports)
     - 1 gcell edge
     - 0
     - not recorded
     - 53.0%
   * - cp-02
     - partition
     - final, GDS, sign-off of layout and timing
     - +34.1 (sign-off SS)
     - 0
     - +9.4 (sign-off FF)
     - 0
     - 0
     - 3,125.5
     - 53.3%
   * - cp-03
     - partition
     - whole sign-off, OPEN (record); PASS after recording
     - +24.5 (sign-off SS)
     - 0
     - +12.5 (sign-off FF)
     - 0
     - 0
     - 3,164.2
     - 53.6%
   * - cp-04
     - partition
     - ECO stage (nothing to repair), release run PASS
     - +24.5 (sign-off SS)
     - 0
     - +11.5 (sign-off FF)
     - 0
     - 0
     - 3,156.3
     - 53.5%
   * - cp-05
     - partition
     - trial 1 (release 1.1): SRAM gates at the leaves, to GDS
     - +18.3 (flow, extracted)
     - 0
     - +8.3 (flow FF)
     - not read
     - 0 router
     - 3,284 (flow, with taps)
     - 53.6%
   * - cp-06
     - partition
     - trial 2: gates a level up, hold to its margin, to GDS
     - +38.1 (flow)
     - 0
     - +6.1 (flow FF)
     - not read
     - 0 router
     - 3,245 (flow)
     - 53.4%
   * - cp-07
     - partition
     - trial 4: ICGx8DC gates, to GDS
     - +39.9 (flow)
     - 0
     - +6.3 (flow FF)
     - not read
     - 0 router
     - 3,286 (flow)
     - 53.6%
   * - cp-08
     - partition
     - trial 5: setup 10 ps before routing, to GDS; sign-off results lost
     - +31.3 (flow)
     - 0
     - +6.1 (flow FF)
     - not read
     - 0 router
     - 3,257 (flow)
     - 53.4%
   * - cp-09
     - partition
     - trial 6: whole sign-off, FAIL (die outline)
     - +40.8 (sign-off SS)
     - 0
     - +5.6 (sign-off FF)
     - 0
     - 0 router, 0 judged deck markers
     - 3,217.7
     - 53.4%
   * - cp-10
     - partition
     - trial 7: core at 52.2%, to GDS
     - +24.5 (flow)
     - 0
     - +6.2 (flow FF)
     - not read
     - 0 router
     - 3,238 (flow)
     - 53.6%
   * - cp-11
     - partition
     - release 1.1 (6551e6e): whole sign-off, PASS
     - +43.9 (sign-off SS)
     - 0
     - +5.3 (sign-off FF)
     - 0
     - 0 router, 0 judged deck markers
     - 3,192.4
     - 53.6%
   * - ec-01
     - top
     - placement (tree tried)
     - -59.8
     - -1,473
     - not run
     - not run
     - not run
     - not recorded
     - 57.5% column
   * - ec-02
     - top
     - placement
     - +0.8
     - 0
     - not run
     - not run
     - not run
     - 4,007
     - 57.4% column
   * - ec-03
     - top
     - placement
     - -43.9
     - -43.9
     - not run
     - not run
     - not run
     - 4,193
     - 57.4% column
   * - ec-04
     - top
     - final
     - +40.2 (placed -11.4)
     - 0
     - -3.6 (FF)
     - 0 on real tracks
     - 0
     - 4,308
     - 58.0% column
   * - ec-05
     - top
     - final
     - +40.2 (placed -11.4)
     - 0
     - +6.8 (FF)
     - 0 on real tracks
     - 0
     - 4,393
     - 58.5% column
   * - ec-06
     - top
     - final
     - +39.8 (placed -48.0)
     - 0
     - +7.8 (FF)
     - 0 on real tracks
     - 0
     - 4,512
     - 59.1% column
   * - ec-07
     - top
     - global route (failed: west channel)
     - -8.0 (placed)
     - not recorded
     - not run
     - 636 nets for 525 tracks
     - not run
     - not recorded
     - 56.7% column
   * - ec-08
     - top
     - whole sign-off, FAIL
     - -69.7 (sign-off SS)
     - -132.5
     - +6.2 (sign-off FF)
     - 0
     - 0 router, 5,631 deck markers
     - 4,237.7
     - 58.4% column
   * - ec-09
     - top
     - detailed route (stopped)
     - not timed
     - not timed
     - not timed
     - 0
     - 43 to 66 router
     - not recorded
     - not recorded
   * - ec-10
     - top
     - whole sign-off, FAIL
     - +32.2 (sign-off SS)
     - 0
     - +2.8 (sign-off FF)
     - 0
     - 0 router; M7.W.2 and V6.S met
     - 4,238.9
     - 58.5% column
   * - ec-11
     - top
     - whole sign-off, PASS
     - +27.1 (sign-off SS)
     - 0
     - +2.8 (sign-off FF)
     - 0
     - 0 router, 0 judged deck markers
     - 4,063.2
     - 57.6% column
   * - ec-12
     - top
     - ECO stage, release run (record to renew; all else PASS)
     - +63.3 (sign-off SS)
     - 0
     - +10.3 (sign-off FF)
     - 76 gcell edges over adjusted capacity, 0 on real tracks
     - 0 router, 0 judged deck markers
     - 4,373.9
     - 59.2% column
   * - ec-13
     - top
     - trial 1: SRAM gates at the leaves, to GDS
     - -0.2 (flow, extracted)
     - -0.2
     - +11.0 (flow FF)
     - not read
     - 0 router
     - 4,285 (flow, with taps)
     - not read
   * - ec-14
     - top
     - trial 2, to GDS
     - -43.3 (flow)
     - not read
     - +6.1 (flow FF)
     - not read
     - 0 router
     - 4,213 (flow)
     - not read
   * - ec-15
     - top
     - trial 4: wire allowance in synthesis, to GDS
     - +40.0 (flow)
     - 0
     - +6.1 (flow FF)
     - not read
     - 0 router
     - 4,396 (flow)
     - not read
   * - ec-16
     - top
     - trial 5: pool_ready as a late choice, to GDS
     - +55.3 (flow)
     - 0
     - +6.1 (flow FF)
     - not read
     - 0 router
     - 4,392 (flow)
     - not read
   * - ec-17
     - top
     - trial 6: whole sign-off, FAIL (hold, die, record)
     - +27.2 (sign-off SS)
     - 0
     - +4.05 (sign-off FF)
     - not read
     - 0 router, 0 judged deck markers
     - 4,124.7
     - not read
   * - ec-18
     - top
     - trial 7: on cp-10, to GDS
     - +26.4 (flow)
     - 0
     - +6.1 (flow FF)
     - not read
     - 0 router
     - 4,336 (flow)
     - not read
   * - ec-19
     - top
     - trial 8: setup 5 ps before routing, to GDS
     - +18.0 (flow)
     - 0
     - +6.1 (flow FF)
     - not read
     - 0 router
     - 4,336 (flow)
     - not read
   * - ec-20
     - top
     - trial 9: setup repair on failing paths alone, to GDS
     - +14.0 (flow)
     - 0
     - +6.1 (flow FF)
     - not read
     - 0 router
     - 4,246 (flow)
     - not read
   * - ec-21
     - top
     - trial 10: hold to 8 ps in the ECO stage; whole sign-off, FAIL (port hold)
     - +21.8 (sign-off SS)
     - 0
     - -1.16 (sign-off FF)
     - not read
     - 0 router, 0 judged deck markers
     - 4,116.2
     - not read
   * - ec-22
     - top
     - release 1.1 candidate: constraints read again in the ECO stage; whole sign-off, FAIL (hold goal, levels)
     - +15.2 (sign-off SS)
     - 0
     - +0.6 (sign-off FF)
     - not read
     - 0 router, 0 judged deck markers
     - 4,116.6
     - not read
   * - ec-23
     - top
     - ec-22 rebuilt; sign-off slack only
     - +15.2 (sign-off SS)
     - 0
     - +0.6 (sign-off FF)
     - not read
     - not run
     - 4,265 flow, with taps
     - 57.9%
   * - ec-24
     - top
     - fast partition H, lookup hold allowance; sign-off slack only
     - +22.3 (sign-off SS)
     - 0
     - +1.3 (sign-off FF)
     - not read
     - not run
     - 4,300 flow, with taps
     - 58.1%
   * - ec-25
     - top
     - setup margin -15 ps on global routes; sign-off slack only
     - +13.8 (sign-off SS)
     - 0
     - +4.8 (sign-off FF)
     - not read
     - not run
     - 4,266 flow, with taps
     - 57.9%
   * - ec-26
     - top
     - ECO setup margin 16 ps; sign-off slack only
     - +13.8 (sign-off SS)
     - 0
     - +4.8 (sign-off FF)
     - not read
     - not run
     - 4,267 flow, with taps
     - 57.9%
   * - ec-27
     - top
     - tree's rule on every net; sign-off slack only
     - +16.0 (sign-off SS)
     - 0
     - +6.6 (sign-off FF)
     - not read
     - not run
     - 4,264 flow, with taps
     - 57.9%
   * - ec-28
     - top
     - release 1.1: ECO setup margin 18 ps; whole sign-off, every check and goal passed, FAIL on two stale pending rows
     - +19.4 (sign-off SS)
     - 0
     - +6.6 (sign-off FF)
     - not read
     - 0 router, 0 judged deck markers
     - 4,115.6
     - 57.9%
   * - eco-01
     - top
     - release 1.2: revision 2 by a functional ECO on ec-28; whole sign-off, every check and goal passed
     - +21.0 (sign-off SS)
     - 0
     - +6.5 (sign-off FF)
     - not read
     - 0 router, 0 judged deck markers
     - 4,134.6
     - 58.0%
   * - eco-02
     - top
     - trial of eco-01 with new loads on a branch of their own; frozen and slack alone, both passed
     - +18.2 (sign-off SS)
     - 0
     - +6.4 (sign-off FF)
     - not read
     - 0 router
     - not measured
     - 58.0% (flow)
   * - spares-cp-01
     - partition
     - release 1.3: 22 spare groups into cp-11; whole sign-off, every check and goal passed
     - +43.5 (sign-off SS)
     - 0
     - +5.3 (sign-off FF)
     - not read
     - 0 router, 0 judged deck markers
     - 3,255.3
     - 53.9%
   * - spares-ec-01
     - top
     - 28 spare groups into eco-01; sign-off passed, flat setup +14.1 ps at SS missed its goal (clock leaves rerouted)
     - +21.0 (sign-off SS)
     - 0
     - +6.5 (sign-off FF)
     - not read
     - 0 router, 0 judged deck markers
     - 4,214.6
     - 58.4% (flow)
   * - spares-ec-02
     - top
     - release 1.3: 27 spare groups into eco-01, clear of the clock wires; whole sign-off, every check and goal passed
     - +21.0 (sign-off SS)
     - 0
     - +6.5 (sign-off FF)
     - not read
     - 0 router, 0 judged deck markers
     - 4,211.8
     - 58.4% (flow)
   * - meco-01
     - top
     - release 1.4: revision 3 in metal from 13 spares of spares-ec-02, 33 nets routed with every other wire held; whole sign-off, every check and goal passed
     - +19.2 (sign-off SS)
     - 0
     - +6.3 (sign-off FF)
     - not read
     - 0 router, 0 judged deck markers
     - 4,211.8
     - 58.4% (flow)
   * - rev3-bench
     - top
     - revision 3's RTL only: bench, coverage and mutants passed, twelve hand-made mutants killed
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
   * - g1200-01
     - both
     - 1.2 GHz grade trial: revision 3 at 0.833 ns with release 1.4's flow, through the tree
     - -54.6 partition, -56.1 top (flow)
     - -334.7, -696.6
     - not read
     - not judged
     - not routed
     - 3,163 and 4,216 (flow)
     - 53.5%, 57.6% column (flow)
   * - g1200-02
     - both
     - trial: the grade's clock plan (feed buffers, raised data gate, flop sizes), through the tree
     - +26.2 partition, -45.0 top (flow)
     - 0, -219.5
     - not read
     - not judged
     - not routed
     - not recorded
     - not recorded
   * - g1200-03
     - both
     - trial: pool_ready off the data gate, tag RAM one level higher; partition to final; did not converge
     - -62.8 top (flow)
     - -9,991
     - not read
     - not judged
     - partition 0
     - not recorded
     - not recorded
   * - g1200-04
     - top
     - trial: pool_ready as the last select, BUFx12 feed; did not converge (synthesis re-formed the enable)
     - -63.2 (flow)
     - -10,864
     - not read
     - not judged
     - not routed
     - not recorded
     - not recorded
   * - g1200-05
     - top
     - trial: kept arms; through the tree
     - -21.6 (flow, scan outputs)
     - -44.9
     - not read
     - not judged
     - not routed
     - not recorded
     - not recorded
   * - g1200-06
     - both
     - first make GRADE=1200 build to GDS with spares; did not converge (outline moved)
     - not recorded
     - not recorded
     - not read
     - not judged
     - 0 router
     - not recorded
     - not recorded
   * - g1200-07
     - both
     - frozen outlines, last select everywhere; partition sign-off stopped on a name clash
     - +30.8 partition, +17.6 top (flow final)
     - 0
     - +6.0, +8.0 (flow)
     - no overflow
     - 0 router
     - not recorded
     - not recorded
   * - g1200-08
     - both
     - partition SIGNOFF PASS; top failed frozen (pins moved)
     - +37.5 partition (sign-off SS)
     - 0
     - +5.1 (sign-off FF)
     - no overflow
     - 0 router, 0 judged deck markers
     - 3,182.2
     - not recorded
   * - g1200-09
     - top
     - release 1.4's pins; sign-off failed clocks (port skew 44.5 ps) and levels
     - +18.6 (sign-off SS)
     - 0
     - +6.5 (sign-off FF)
     - no overflow
     - 0 router, 0 judged deck markers
     - 4,313.3
     - 85.5% core (flow)
   * - g1200-10
     - top
     - the grade's sign-off layout: every check but levels passed (partition run beside it unfinished)
     - +19.1 (sign-off SS)
     - 0
     - +6.3 (sign-off FF)
     - no overflow
     - 0 router, 0 judged deck markers
     - 4,300.2
     - 85.6% core

Records of the runs that decided something are in the files ``cp-NN.rst`` and ``ec-NN.rst``.
Release 1.1's trials (cp-05 to cp-11, ec-13 to ec-28) give the flow's own figures where no
sign-off run was made, marked "flow"; trial 3 was stopped before it gave a layout (ec-15).
ec-23 to ec-27 ran sign-off's slack check alone (``--only slack``) into folders of their own.
``hold-1.0.rst`` sorts release 1.0's hold buffers and measures the correlation of estimated and
extracted wires behind the margins. The
rule-deck samples of the final layouts are in ``drc-samples.rst``.

``g1200-NN.rst`` record the trials and sign-off runs of the 1.2 GHz grade, and ``flat-1200.rst``
its flat timing at 0.833 ns. ``eco-NN.rst`` record the functional ECOs on a routed release, ``spares-cp-NN.rst`` and
``spares-ec-NN.rst`` the spare insertions of release 1.3, and ``meco-NN.rst`` the metal-only
ECOs on those spares. ``extraction-1.2.rst`` finds why
the flow's and sign-off's extraction read the west channel's clock nets apart, and
``readback-1.2.rst`` the cause of the read-back's far-endpoint differences and its comparison
over every endpoint.

``releases.rst`` lists every release with its commit, figures, closed items and weaknesses, and
``release-1.N.rst`` record the release runs.

Verification runs outside the flow have records of their own. ``mutants-1.2.rst`` reads the
top's release 1.1 survivors 99 and 106 and proves them equivalent. ``verification-m3.rst`` covers the
proofs of the four mutant survivors and the bench's assertion on hits in a fill's tag
read-modify-write window (R9). ``rev3-bench.rst`` covers revision 3's bench, the hand-made
mutants of its stall flag and its CI steps.
