ec-24: fast partition H, measured partition insertion, lookup hold allowance
============================================================================

Changes on ec-23:

* The partition H's two buffer levels are ``BUFx12f_ASAP7_75t_L`` (about 7 ps less a level at
  SS than ``BUFx12``), and the arm balancing counts the partition's measured insertion of 195 ps
  with 4 ps of routed lag.
* The ECO stage reads the lookup inputs' hold with an allowance of 8 ps (the SDC's
  ``lookup_hold_allowance``, 0 when sign-off reads it), so its repair leaves them 16 ps in the
  flow.

Flow: ECO stage setup +20.3 ps, hold +8.0 ps, 4,300 um2 of cells with taps (35 um2 over ec-23).
Sign-off (``--only slack``) and flat timing in sign-off's timer, as in ec-23::

   figures: period_ns=0.909 setup_slack_ns=0.022279 hold_slack_ns=0.001343
   late means: column SDF 356.9 partition SDF 353.6 partition pins 159.5 -> insertion 194.2, lag 3.2
   flat func SS setup_ps 25.4 hold_ps 18.7
   flat func FF setup_ps 186.1 hold_ps 1.3

The lookup inputs now met hold with room, and the two levels' flops lay within 3.2 ps. The worst
hold moved to scan-in pins clocked from the same west-channel leaves
(``u_code_dispatch.code_index[3]/SI`` +1.3 ps, ``bag_entry[8][0]/SI``, ``result_credit[0]/SI``),
7 ps better in the flow than at sign-off. Endpoint by endpoint over the 6,595 common hold
endpoints under 30 ps, the flow read 0.7 ps better on average; raising the ECO margin to cover 7
ps would have padded 1,296 endpoints.

The 35 um2 came from the route stage, whose setup repair this time resized 243 cells (238 up)
to reach +5 ps on global routes, where ec-23's repair was taken back as a loss. Timing
correlation of this route stage::

   setup  global_route  102 endpoints  mean -20.30  5% -35.21  median -20.25  95% -4.01  max +17.03
   hold   global_route  4129 endpoints mean -0.28   5% -2.89   median -0.29   95% +2.32

Global-route estimates read the top's setup 20 ps worse than the extracted wires.
