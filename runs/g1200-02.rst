g1200-02: the grade's clock plan
================================

g1200-01 with three changes in the grade's own layout folders (``flow/g1200/``), the RTL
unchanged:

- Each bank and RAM clock gate gets a ``BUFx4`` feed buffer of its own beside the tree net's
  driver (``hang_ram_gates`` in ``flow/g1200/clock_lib.tcl``), so that the net carries one small
  input for each gate.
- The pooled output's data clock gate hangs one buffer level higher (``raise_clock_gate``).
- Repair may size scan flops up to ``SDFHx2`` to ``SDFHx4``.

.. image:: ../doc/images/g1200-02.png

The partition after the tree, as in g1200-01, with the feed buffers (cyan).

===========================================  ==============  ==============
worst setup at SS after the tree             g1200-01        g1200-02
===========================================  ==============  ==============
partition                                    -54.6 ps (31)   +26.2 ps (0)
top, ``pool_data`` ports                     -41.4 ps (63)   passed
top, tag RAM to ``code_index``               -56.1 ps        -33.5 ps (4)
top, ``scan_out`` ports                      -55.9 ps        -40.0 ps (2)
top, ``pool_ready`` to the data gate         -20.9 ps        -35.7 ps (1)
===========================================  ==============  ==============

The partition closed from the clock alone: ``clknet_leaf_0_clk`` now has eight buffer inputs
instead of eight gates, and the flops' late arrivals lie within 17 ps of each other (198.5 to
215.3 ps, against 190.0 to 238.6 ps in release 1.1's partition, both on the flow's extraction).
So no RTL change is needed in the adders.

The raised data gate took the ``pool_data`` outputs through, and as expected made the enable of
``pool_ready`` 15 ps worse, since the gate's clock pin now comes earlier still. The tag RAM's
feed buffer took its gate's input slew down but left the RAM 50 ps after the flops (347 against
297 ps): its feed is two levels above the flops, and buffer plus gate take longer than the two
buffers in front of the flops. Its inputs had 175 ps to spare. The top was still built against
release 1.3's partition view, so the ``scan_out`` figure is not yet the grade's.

Not run: routing, sign-off.
