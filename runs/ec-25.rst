ec-25: setup margin of its own on global routes
===============================================

ec-24 with a setup margin of -15 ps on global routes (``route_setup_margin``; about +5 ps on the
extracted wires after the 20 ps correlation of ec-24). The route stage resized nothing for setup,
and the ECO stage repaired from -19.5 ps. Flow: 4,266 um2 of cells with taps (ec-23's area),
ECO setup +14.8 ps and hold +8.0 ps. The repair stopped 0.2 ps short of its margin of 15 ps on
``pool_data[159]``::

   final |  0 |  34 |  0 |  0 |  0 | +0.0% |  14.772 |  0.0 |  0 | pool_data[159]
   [INFO RSZ-0051] Resized 34 instances: 30 up, 0 up match, 0 down, 4 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Sign-off (``--only slack``)::

   figures: period_ns=0.909 setup_slack_ns=0.013766 hold_slack_ns=0.004759

Setup missed the 15 ps goal on ``pool_ready`` into ``u_pool_gather.u_data_gate`` (+13.8 ps), and
hold the 5 ps goal on ``u_code_dispatch.code_index[3]/SI`` (+4.8 ps), a scan-in pin of the
west-channel leaves.
