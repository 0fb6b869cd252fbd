ec-03: one tag compare a quarter of the row, and a placement region tried
=========================================================================

After ec-02 the way select still fanned out to 256 loads behind the tag compare. Each quarter of
the row (the 32 bits that go to one partition) now has its own copy of the key and of the
compare (``way_tag[q][w]``, 384 flops in all), so each way match drives 64 loads and sits beside
its own quarter of the row select. Synthesis gave 15,755 cells and 6,906 flops. The bench and the
equivalence check of the synthesized netlist passed on this RTL.

With the stock placement stage the way select fell from 164 ps to 120 ps, but the row select
still came out strung along the column, and one endpoint missed::

     6   10.41   11.38  239.80  239.80 v u_tag_ram.u_macro/rd_out[102] (fakeram_256x128)
     1    6.41   45.09   47.38  405.45 ^ _21187_/Y (AND4x2_ASAP7_75t_SL)
     7    4.92   13.47   19.21  524.57 ^ load_slew2955/Y (BUFx6f_ASAP7_75t_SL)
     1   11.41  180.37  108.43  633.00 ^ _21313_/Y (AO32x1_ASAP7_75t_R)
     2   14.03   96.55   97.73  730.73 ^ _21314_/Y (AO221x2_ASAP7_75t_L)
     1    9.25   78.45   44.50  857.21 ^ _21323_/Y (NOR2x2_ASAP7_75t_R)
                                -43.93   slack (VIOLATED)

The row select of bit i gathers from pins that stand 35 + 0.57 i um apart (three row RAMs in
the south tier, one in the north, read data facing the middle band), so a high bit can cross
100 um. The cells of the select are anonymous after flattening, and the placement stage places
them for wire length alone: it runs global placement with ``-skip_io``, under which the placer
drops its timing weights, so the select cells settle between their far inputs.

An inclusive region over the middle band between the RAM tiers was tried for the registers of
``u_tag_pipeline`` and ``u_code_dispatch`` (739 flops). The scan swap rebuilds every flop and
dropped the group the first time (-58.4 ps), and with the group filled after the swap the miss
grew to -84.7 ps (TNS -747 ps), because the select cells stayed where the wire length put them
while their registers moved. The same trial with timing weights on (placement without
``-skip_io``, outside the flow) gave +22.5 ps with the region and +55.1 ps without it. The region
was dropped.

===================================  ===========  ===========
placement                            WNS (ps)     TNS (ps)
===================================  ===========  ===========
ec-02 netlist, stock stage           +0.8         0
ec-03 netlist, stock stage           -43.9        -43.9
ec-03, middle band region            -84.7        -747.2
ec-03, timing weights, no region     +55.1        0
ec-03, timing weights, region        +22.5        0
===================================  ===========  ===========

All rows use the placed partition's views, ideal clocks and the slow corner. The column stayed at
54.7% at floorplan and 57.4% placed (4,193 um2 of cells). Placement with timing weights is the fix
that remains for the stage script, and is not in the flow yet.
