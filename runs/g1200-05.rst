g1200-05: kept arms
===================

g1200-04 with the two arms of ``pool_data`` and ``pool_bag`` as kept nets, so that synthesis
keeps ``pool_ready`` as the last multiplexer's select.

.. image:: ../doc/images/g1200-05.png

Highlights as in g1200-03.

============================================  ==============  ==============
worst setup at SS after the tree (top)        g1200-04        g1200-05
============================================  ==============  ==============
``pool_ready`` to ``pool_data``               -59.6 ps        +3.9 ps
``pool_ready`` to ``bag_read_ptr``            (above -59)     +1.0 ps
``scan_out`` ports                            (2)             -22.5 ps (2)
============================================  ==============  ==============

Worst -21.6 ps, TNS -44.9 ps, two failing endpoints, both the partitions' ``scan_out[1]`` into
the top's ``scan_out`` ports. The registers now hold ``$_DFF_P_`` cells, and ``pool_ready``
reaches each data pin through the input buffer, three repeaters over the west channel, a buffer
tree and one multiplexer.

The grade partition's ``scan_out[1]`` arc is 531 ps: the chain ends on a lane-3 accumulator
flop, and three buffers take the bit to the pin. The partition's own budget of 40% outside left
that path 147 ps of slack inside the partition, so its repair had no reason to shorten it. The
next step gives the partition's scan outputs 60% outside (40% inside): they drive the top's
``scan_out`` ports straight, and those keep 40% for the tester.

Made as g1200-01 (``BUILD=build/g1200t5``). The next runs are made by ``make GRADE=1200``.
