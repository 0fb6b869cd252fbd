ec-05: hold on extracted wires at the top
=========================================

In ec-04 hold was met on global routes but missed by 3.6 ps at FF once the wires were
extracted, on the scan input of ``u_lookup_queue.g_slot[0].row[108]``. The top now repairs hold
once more on the extracted layout and routes the new cells as an ECO (``routed_repair``), as the
partition does. The repair placed 1,158 hold buffers for the one failing end, since every end under
the 2 ps margin at either corner is padded, and the cell area rose by 85 um2.

The constraints of ec-04 were also made readable by every timer of the flow and of sign-off: the
unloaded write data bits are found by the net of the port's own name. The early sign-off run on
the placed layout then passed ``sdc``, ``constrained`` and ``exceptions`` in both modes
(``SIGNOFF PARTIAL``, 14 exceptions, 396 excepted endpoints).

==================  ============  ============
final, extracted    ec-04         ec-05
==================  ============  ============
setup WNS (SS)      +40.2 ps      +40.2 ps
setup TNS           0             0
hold WNS (FF)       -3.6 ps       +6.8 ps
DRC after route     0             0
antenna faults      0             0
cell area           4,308 um2     4,393 um2
column utilisation  58.0%         58.5%
==================  ============  ============

The worst setup end is now a counter (``u_config_registers.nonresident_count[31]``), and the worst
hold end at FF is the scan input of ``u_port_reset.stage`` (+6.8 ps). Insertion on the extracted
layout at SS, with the partition pins counted with the partition's own tree as in ec-04:

=======================  ======  ===============  ===============
sinks                    count   late (ps)        early (ps)
=======================  ======  ===============  ===============
top flops                6,846   347.1 to 380.5   302.0 to 332.5
RAM clock pins           5       368.8 to 374.3   319.2 to 330.3
partition pins + inside  4       351.0 to 356.2   298.2 to 302.8
=======================  ======  ===============  ===============

The latest sink is at 380.5 ps, and it is 82.3 ps after the earliest early arrival. The worst clock
slew at a flop is 40.2 ps at SS. The clock pins of the clock gates reach 61.7 ps at SS
(``u_miss_merge.g_entry[14].u_key_gate.u_icg/CLK``), which the typical corner's 60 ps limit may
still meet, but the typical corner was not timed. Not run: sign-off timing and flat timing with the
partition's netlist. The partition's figures come from its view, written from its routed
database, and the fakeram views are typical only, so all figures here are estimates.
