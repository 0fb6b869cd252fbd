ec-23: ec-22 rebuilt, the hold and flat-timing misses traced
============================================================

The top at commit f8de348 rebuilt on a new machine from an empty build folder, with the
partition cp-11 rebuilt beside it (its sign-off run again gave SIGNOFF PASS with cp-11's figures).
The flow's figures equal ec-22's (ECO stage setup +15.2 ps, hold +7.8 ps, 4,265 um2 of cells with
taps), and so do sign-off's (``signoff run --only slack``)::

   figures: period_ns=0.909 setup_slack_ns=0.015245 hold_slack_ns=0.000623

Hold at the lookup inputs
-------------------------

We timed the routed top in the flow's own session (both corners, its extracted SPEF) and compared
it endpoint by endpoint with sign-off's FF list. Of the 183 input-port endpoints under 50 ps,
168 agreed within -0.3 to +3.3 ps. The 15 ``lookup_bag`` inputs into ``u_lookup_slice.slice_bag``
read 6.7 to 9.0 ps better in the flow (slice_bag[11]: flow +8.3 ps, sign-off +0.6 ps). The port's
reference register agreed within 0.6 ps. The difference lies in the capture clock, which came
4.8 ps later in sign-off's extraction on the branch below ``clkbuf_3_0_0_clk`` that feeds the
west channel, and in the input net, 2 ps faster there.

Clock arrival by leaf buffer, sign-off minus flow at FF, over all 6,855 clk register pins of the
top (ec-25's layout, same tree)::

   SO-flow arrival mean -0.12 median -0.23 min -0.92 max 8.40
   8.08 clkbuf_leaf_13_clk n=9      6.93 clkbuf_leaf_11_clk n=9
   7.09 clkbuf_leaf_10_clk n=7      6.43 clkbuf_leaf_12_clk n=12
   3.97 clkbuf_leaf_17_clk n=28     (every other leaf within 1 ps)

The misfit leaves are the long nets into the west channel. Sign-off's extraction gives most nets
about 11% less capacitance than the flow's (median ratio 0.90 over 14,904 nets above 0.5 fF) but
these long clock nets about as much as the flow's, so their branch alone comes later.

Flat timing and the partitions' clock
-------------------------------------

Flat timing over cp-11 and this layout, run by hand in sign-off's timer (OpenSTA), put the
partitions' flops 14.4 ps after the column's
(mean late arrival at SS, 368.9 against 354.5 ps), so the mean arrival over both levels that flat
timing counts the budgets from came 7.6 ps after the top's own. The inputs' setup lost that much
against the top's sign-off::

   flat func SS setup_ps 7.7 hold_ps 18.7     (pool_ready into u_pool_gather.u_data_gate)
   flat func FF setup_ps 179.4 hold_ps 5.3

The partition's insertion, pin to flop, is now 194.9 ps at SS. The arm balancing still used
release 1.0's 176 ps, so the tree step read the two levels as level where they were not.
ec-22's record gave flat setup as -3.1 ps on ``pool_data[179]``, from ``make flat-timing``, which
then ran in the place-and-route tool's timer. That timer reads an output's budget from the
reference register's early arrival, sign-off's timer from its late arrival, a difference found
in ec-28, after which flat timing moved to sign-off's timer.

Flat timing in shift mode also failed its clock check (skew infinite): with ``scan_en`` held at 1
at the port, the timer passed no clock through the clock gates, and 10,588 of the 18,687 clk
registers had no arrival, so none of their paths were timed in shift mode in this or earlier
flat runs.
