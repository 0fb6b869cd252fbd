g1200-04: pool_ready as the last select
=======================================

g1200-03 with the pooled output written as a choice by ``pool_ready`` between two values built
from registers alone, ``pool_data <= pool_ready ? data_if_ready : data_if_held`` (each arm the
head beat or the register's own value), likewise ``pool_bag``; the tag RAM's feed buffer a
``BUFx12``; the arms' balance of the partitions' clock (``partition_insertion``) at 185 ps for
the grade's quicker partition tree (205.8 ps mean late arrival on the flow's extraction against
215.4 ps in release 1.1's partition, whose flat figure was 195 ps).

.. image:: ../doc/images/g1200-04.png

Highlights as in g1200-03.

============================================  ==============  ==============
worst setup at SS after the tree (top)        g1200-03        g1200-04
============================================  ==============  ==============
``pool_ready`` to ``pool_data``               -71.3 ps        -59.6 ps (256)
``pool_ready`` to ``pool_bag``                -40 ps          (8)
tag RAM to ``code_index``                     -10.8 ps        passed
``pool_data`` ports                           passed          +32.3 ps
``scan_out`` ports                            -22 ps          (2)
============================================  ==============  ==============

Worst -63.2 ps, TNS -10,864 ps. This run did not converge either. The netlist showed why:
synthesis recognised both arms as "head beat or hold", merged them back into one enable
(``pool_data[86]$_DFFE_PP_``) and built that enable from ``pool_ready`` with the same five gates.
The output and the input through the same register were then 27 ps apart (+32.3 against
-59.6 ps), so the input side had to lose at least that much logic. The tag RAM now came 20 ps
before the flops.

Made as g1200-01 (``BUILD=build/g1200t4``).
