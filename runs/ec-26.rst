ec-26: ECO setup margin 16 ps
=============================

ec-25 with the ECO stage's setup margin at 16 ps. Flow: ECO setup +15.9 ps, hold +8.0 ps,
4,267 um2. Sign-off (``--only slack``) read the same worst endpoints as ec-25::

   figures: period_ns=0.909 setup_slack_ns=0.013767 hold_slack_ns=0.004759

``pool_ready`` into the data gate read 2.1 ps worse at sign-off than in the flow, and the west
channel's scan-in pins still read about 7 ps worse. This run decided that the hold tail had to be
cured at the tree, and it ran beside ec-27.
