ec-07: placement with the pins weighed, stopped at global route
================================================================

Global placement of the top had run with the pins left out of its first pass. Weighing the nets to
the fixed pins instead took the placed setup slack from -48.0 ps (ec-06) to -8.0 ps, and the worst
end became the free ``scan_en`` pin of ``u_partition_2``. Column utilisation was 56.7% after
placement.

Global routing then failed on the west channel. The router counted 636 nets that must cross
the west channel's edge (from (0.0, 0.0) to (178.4, 217.3) um, between ``u_partition_0`` and
``u_partition_1``) against 525 tracks there, and stopped with congestion (the log lines are in
tools/log_excerpts.rst).

With the pins weighed, the lookup slice and the four copies of the tag key settle at the west edge,
so their fan-out to the column crosses the channel as well as the 325 port nets. The next runs keep the
pins out of the first pass (ec-08). Weighing the pins needs the slice's outputs kept in the column
or a wider channel, and that is still open.

==================  ==========  ==========
placement           ec-06       ec-07
==================  ==========  ==========
setup WNS (SS)      -48.0 ps    -8.0 ps
nets across west    routed      636 for 525 tracks
global route        passed      failed
==================  ==========  ==========
