g1200-07: frozen outline, last select everywhere
================================================

g1200-06 with the frozen outlines and the bag pointer's and head releases' arms (commit
d39bf7a). Both levels to GDS by ``make GRADE=1200 gds-embedding_cache views-embedding_cache``:
the partition at 170.96 x 101.79 um, the top at 441.45 x 217.89 um, release 1.4's outlines.

==================================  ===========  ===========  ===========  ===========
flow's own figures at SS / FF       tree         route        ECO          final
==================================  ===========  ===========  ===========  ===========
partition setup                     +31.2 ps     +30.9 ps     +30.9 ps     +30.8 ps
partition hold                      +0.5 ps      -1.7 ps                   +6.0 ps
top setup                           -29.8 ps     0.0 ps       +19.4 ps     +17.6 ps
top hold                            +0.4 ps      +0.7 ps                   +8.0 ps
==================================  ===========  ===========  ===========  ===========

The router left 0 violations at both levels; the top's congestion report lists 38 local spots of
one or two tracks over (45 in release 1.1's top), none in the west channel.

Sign-off of the partition stopped at its structure check: the netlist had a cell and a net of one
name (``ram_feed_u_bank_0_u_macro``), since the grade's clock script named each feed buffer's
output net after the buffer. The nets are now named ``..._clk``, and the layouts were rebuilt from
the clock tree on (g1200-08).
