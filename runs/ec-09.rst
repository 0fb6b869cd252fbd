ec-09: slew repair after routing, stopped at detailed route
===========================================================

Two attempts to mend the long nets of ec-08 were stopped, and neither is in the flow.

First, ``repair_design`` ran on the global routes ahead of setup repair. Detailed routing then did
not converge::

   [INFO DRT-0199]   Number of violations = 66.
   [WARNING DRT-9910] 66 violations are left after 11 rounds; this layout does not close.
   [ERROR RCX-0577] 35 faults of the layout; no parasitics are kept.

Second, the same repair ran as an ECO on the routed and extracted design, together with setup
repair. It found far more than the one long net of the timing report::

   [INFO RSZ-0034] Found 87 slew violations.
   [INFO RSZ-0037] Found 86 long wires.
   [INFO RSZ-0038] Inserted 1542 buffers in 1400 nets.

With 1,400 nets rewired, the incremental detailed route stalled at 43 violations after eleven
rounds, and the run was stopped. Both attempts add their buffers in the mouth of the west channel,
which is already the most crowded place of the die (ec-07). The slew and setup misses of ec-08
therefore stay open, and the cure belongs in the floorplan and the RTL: the pooled output
register and the lookup slice must sit where their fan-out does not cross the channel.
