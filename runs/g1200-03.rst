g1200-03: pool_ready off the data gate, tag RAM clocked earlier
===============================================================

g1200-02 with a first RTL patch on revision 3 and one more clock change:

- ``pool_gather``: the data clock gate opens on ``load_if_ready | start_if_held``, which holds
  ``load`` for either value of ``pool_ready``, and ``pool_data`` holds unless ``load`` is set
  (``data_next = load ? head beat : pool_data``).
- The tag RAM's gate hangs one level higher (three above the flops) behind its feed buffer.
- The partition was taken to its final layout and views, and the top built against them.

.. image:: ../doc/images/g1200-03.png

The top after the tree: ``pool_data`` (yellow), ``code_index`` (cyan), the data gate (magenta)
and the tag RAM's gate (green). Standard cells are not drawn at this scale.

============================================  ==============  ==============
worst setup at SS after the tree (top)        g1200-02        g1200-03
============================================  ==============  ==============
``pool_ready`` to the data gate's enable      -35.7 ps        passed
``pool_ready`` to ``pool_data``               (none)          -71.3 ps (256)
``pool_ready`` to ``pool_bag``                (none)          -40 ps (15)
tag RAM to ``code_index``                     -33.5 ps        -10.8 ps (9)
``scan_out`` ports                            -40.0 ps        -22 ps (2)
============================================  ==============  ==============

Worst -62.8 ps and TNS -9,991 ps on the flow's own report after the tree. The partition, now
with the grade's views: +24.6 ps setup and +6.0 ps hold at its final stage.

This run did not converge. Taking ``pool_ready`` off the gate moved it onto the select of 256
hold multiplexers, and those registers are the ones that the raised gate clocks 75 ps early, so
``pool_ready`` now had 75 ps less than a whole cycle. Synthesis built ``load`` from ``pool_ready``
five gates deep (INV, BUF, OR2, AND2, INV, about 115 ps) and then a buffer tree of 256. The tag
RAM's feed buffer, a ``BUFx4``, drove 60 um of wire to the gate (19 fF, 70 ps of slew), and the
gate then took 82 ps.

Made as g1200-01 (command-line variables, ``BUILD=build/g1200t3``).
