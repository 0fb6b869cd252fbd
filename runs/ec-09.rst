ec-09: slew repair after routing, stopped at detailed route
===========================================================

Two attempts to mend the long nets of ec-08 were stopped, and neither is in the flow.

First, ``repair_design`` ran on the global routes ahead of setup repair. Detailed routing then did
not converge. 66 violations were left after 11 rounds, and extraction refused the layout's
35 faults.

Second, the same repair ran as an ECO on the routed and extracted design, together with setup
repair. It found far more than the one long net of the timing report: 87 slew violations and 86
long wires, for which it inserted 1,542 buffers in 1,400 nets. The log lines of both attempts are
in tools/log_excerpts.rst.

With 1,400 nets rewired, the incremental detailed route stalled at 43 violations after eleven
rounds, and the run was stopped. Both attempts add their buffers in the mouth of the west channel,
which is already the most crowded place of the die (ec-07). The slew and setup misses of ec-08
therefore stay open, and the cure belongs in the floorplan and the RTL: the pooled output
register and the lookup slice must sit where their fan-out does not cross the channel.
