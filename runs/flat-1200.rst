flat-1200: the grade's flat timing at 0.833 ns
==============================================

Flat timing of the 1.2 GHz grade's released layouts at the grade's own clock, after the flat
timing script was made to read the constraints of the part being timed (commit 41ecbe1).

Cause
-----

The flat timing script read the top's constraints for a mode by a fixed file name, which in func
mode is the 1.1 GHz part's SDC (``clk`` at 909 ps). ``make GRADE=1200 flat-timing`` passed the
grade's sign-off folders to it, not the grade's SDC, so the release run timed the grade's
netlists and parasitics at 0.909 ns. Its func figures were therefore 76 ps high in setup, the
difference of the two periods. Hold, insertion and skew do not depend on the period.

Since 41ecbe1 the make rule passes the SDC: in func mode the one that the part's layout flow
reads (``FLOW_SDC_embedding_cache``, ``constraints/func/embedding_cache_1200.sdc`` in the
grade), in shift mode the shared shift SDC. Each report opens with the period and file it used.
The other own checks of the grade's sign-off were searched for a 1.1 GHz constraint file named by
a fixed name: the hand-off read-back and the constraints fault checks take the flow's SDC, and the
unknown-output check and the bench take the grade's period; none other names one.

The run
-------

A clone of the repository at 41ecbe1 with an empty build folder ran ``make -j2 -k signoff``
(3,236 s, exit 0): both parts from synthesis, SIGNOFF PASS on all four
configurations, flat timing and every own check. The grade's figures equal the release run's to
every digit printed (partition ``setup_slack_ns=0.037493 hold_slack_ns=0.005067``, 30.772 mW,
3,182.2 um2; top ``setup_slack_ns=0.01908 hold_slack_ns=0.006261``, 150.71 mW, 4,300.2 um2), and
release 1.4's layouts equal meco-01's checksums again.

Before (release run at 7de9626, grade, func at 0.909 ns)::

   flat func SS clk sinks 18703 insertion_ps 288.0 to 379.3 skew_ps 91.3 early_late_window_ps 127.0
   flat func SS setup_ps 96.1 hold_ps 14.0
   flat func FF setup_ps 225.2 hold_ps 5.1

After (this run, grade)::

   flat func SS clk period_ps 833.0 from constraints/func/embedding_cache_1200.sdc
   flat func SS clk sinks 18703 insertion_ps 288.0 to 379.3 skew_ps 91.3 early_late_window_ps 127.0 (...)
   flat func SS setup_ps 20.1 hold_ps 14.0
   flat func FF clk period_ps 833.0 from constraints/func/embedding_cache_1200.sdc
   flat func FF clk sinks 18703 insertion_ps 171.9 to 229.6 skew_ps 57.8 early_late_window_ps 79.8 (...)
   flat func FF setup_ps 149.2 hold_ps 5.1
   flat shift SS clk period_ps 10000.0 from constraints/shift/embedding_cache.sdc
   flat shift SS setup_ps 5306.8 hold_ps 14.0
   flat shift FF setup_ps 5588.3 hold_ps 5.1

Setup at SS fell by 76.0 ps to +20.1 ps, above the 15 ps goal; at FF by 76.0 ps to +149.2 ps.
Hold, insertion, skew and both shift figures are unchanged. The worst flat path is the top's own
worst sign-off path, ``miss_ready`` into ``u_miss_merge.requests_out[4]`` (sign-off +19.1 ps)::

   500.00  837.67 ^ input external delay
     1.66  839.33 ^ miss_ready (in)
   ...
     0.02 1037.00 ^ u_miss_merge.requests_out[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   833.00  833.00   clock clk (rise edge)
   ...
   -31.87 1057.14   library setup time
            20.13   slack (MET)

The input budget counts from the clock pin of a ``pool_gather`` register, the SDC's reference pin
(337.7 ps), and the capture clock reaches the flop at 283.0 ps after its edge. The five
worst ``clk`` paths are all top paths from ``miss_ready`` and ``lookup_row``; no path across the
partition boundary is among them.

The 1.1 GHz part's flat figures, timed with the same SDC as before, are unchanged: func setup
+15.6 ps and hold +18.7 ps at SS, hold +5.3 ps at FF, skew 61.5 ps; shift setup +5,159.5 ps at SS.

Nothing missed its goal, so ``signoff/pending`` stays empty and no layout was changed. The run's
reports were read in the build folder; they are not committed beyond these lines.
