Hand-off read-back over every endpoint
======================================

The read-back times each hand-off SDC of both levels again in sign-off's timer and compares the
result with sign-off's own timing. In release 1.1 it compared the worst slacks and the 100 worst
endpoints of each check (run record of release 1.1, section The hand-off read-back). We ran it
over every endpoint on a copy of release 1.1's clean-checkout build folder (cp-11 and ec-28, their
sign-off runs and hand-off set), at ecf632b with FLOW_THREADS=4. No layout stage and no
sign-off run was redone. ``make -n`` showed only the content stamps' own checks, and every stamp
was unchanged.

Cause
-----

Sign-off's endpoint list (``sta.tsv``) and the read-back's (``.ends``) both hold one line for
each path group that reaches an endpoint. At the top, 95 registers of the register-port crossings
are reached by two groups: ``path delay``, from the crossing's 909 ps max delay, and the group of
their own clock. The comparison kept the smallest of sign-off's slacks for each endpoint but the
last of the read-back's lines. Where the read-back listed the clock group's path last, the
endpoint seemed to differ by the gap between the two paths, which was up to 4 ns.

Both timers give the same two paths. At the acknowledge synchronizer's first stage in func SS,
sign-off's list holds::

   slack  max  setup  0  0.696587  u_config_port.u_acknowledge_sync.stage$_DFF_P_/D  u_config_registers.acknowledge$_DFFE_PP_/QN
   slack  max  setup  0  4.714082  u_config_port.u_acknowledge_sync.stage$_DFF_P_/D  u_port_reset.sync_rst_n$_DFF_P_/QN

and the read-back's report of the same endpoint gives::

   Startpoint: u_config_registers.acknowledge$_DFFE_PP_
   Path Group: path delay
                        909.0000  909.0000   max_delay
                                  696.5868   slack (MET)
   Startpoint: u_port_reset.sync_rst_n$_DFF_P_
   Path Group: cfg_clk
                                 4714.0815   slack (MET)

The old comparison took 4714.08 ps against 696.59 ps, which is the 4017.495 ps of the table
below. At func SS the 75 endpoints are the 32 ``u_config_registers.read_data`` and 32
``u_config_port.cfg_rdata`` registers, the ten slot table and valid registers, and the
synchronizer stage. In shift, 37 to 42 of them show the effect. The handed-off SDC was correct,
and ``flow/scripts/handoff_sdc.tcl`` is unchanged.

Fix
---

* ``signoff/scripts/handoff_compare.py`` keeps every line of both lists. It compares each endpoint's
  paths in order of slack, which pairs each path group with its own, and it compares every endpoint
  of sign-off's list instead of the 100 worst. An endpoint that is missing from the read-back, an
  extra endpoint, an endpoint with a different number of paths, or an unparsed line fails. The
  worst-slack comparison is unchanged.
* ``mk/handoff.mk`` no longer has ``HANDOFF_ENDPOINTS``. The tolerance stays at 1 ps.
* ``HANDOFF_SOURCE_LEVEL`` (default ``$(BUILD)/LEVEL``) and ``HANDOFF_RUN_LEVEL`` (default
  ``LEVEL``, run folder ``$(BUILD)/signoff/NAME``) name each level's build folder and sign-off
  run. With the defaults, ``make -n handoff`` prints the same commands as before, both in the
  release folder and in an empty one.

Before and after
----------------

Each top set has 15,364 setup endpoints (15,459 paths) and 15,361 hold endpoints. Each partition
set has 7,357 of each. "Before" is the old comparison applied to every endpoint of the release
set. "After" is the new comparison of every path. Figures are in ps.

=====================  ======================  ======================  ======================
set                    before: setup outside   before: largest setup   after: largest setup,
                       1 ps                    difference              hold difference
=====================  ======================  ======================  ======================
partition, all six     0                       0.112                   0.112, 0.047
top func SS            75                      4,017.495               0.106, 0.072
top func TT            70                      4,033.463               0.035, 0.066
top func FF            70                      4,041.486               0.010, 0.007
top shift SS           42                      166.508                 0.106, 0.072
top shift TT           37                      102.829                 0.035, 0.066
top shift FF           37                      65.675                  0.010, 0.007
=====================  ======================  ======================  ======================

Hold agreed within 0.072 ps before the fix as well, because no hold path crosses between the
clocks. After the fix every endpoint of all 12 sets is within 1 ps::

   embedding_cache func SS          setup    19.529 /    19.424 (+0.105)   hold    20.249 /    20.249 (+0.000)   setup 15364 endpoints, 15459 paths: largest difference 0.106, 0 outside; hold 15361 endpoints, 15361 paths: largest difference 0.072, 0 outside   ok
   12 passed, 0 failed

Fail-once runs
--------------

To inject each fault, we edited ``build/handoff/embedding_cache/embedding_cache_func_FF.sdc`` in
place from a saved copy and kept the file's date, so that make did not write it again. Each fault
was restored from the copy afterwards. The other 11 sets passed in every run.

==========================================  ======  =============================================
run                                         time    result
==========================================  ======  =============================================
``make handoff`` after the fix              238 s   12 passed, 0 failed
15 ``lookup_bag`` ``-min``, 3 ps early      255 s   11 passed, 1 failed (exit 2)
``scan_in[6]`` ``-min``, 3 ps late          286 s   11 passed, 1 failed (exit 2)
15 ``lookup_bag`` ``-min``, 10 ps early     317 s   11 passed, 1 failed (exit 2)
restored                                    278 s   12 passed, 0 failed
``make handoff`` at e243f8c                 310 s   12 passed, 0 failed
==========================================  ======  =============================================

The failing rows were::

   embedding_cache func FF          setup   188.997 /   188.991 (+0.006)   hold     6.582 /     6.582 (+0.000)   setup 15364 endpoints, 15459 paths: largest difference 0.010, 0 outside; hold 15361 endpoints, 15361 paths: largest difference 2.998, 15 outside (first u_lookup_slice.slice_bag[2]$_DFF_P_/D: read back [12.0807], signed off [15.079])   FAIL
   embedding_cache func FF          setup   188.997 /   188.991 (+0.006)   hold     6.582 /     6.582 (+0.000)   setup 15364 endpoints, 15459 paths: largest difference 0.010, 0 outside; hold 15361 endpoints, 15361 paths: largest difference 3.002, 1 outside (first u_lookup_slice.slice_row_upper[5]$_DFF_P_/SI: read back [10.0704], signed off [7.068])   FAIL
   embedding_cache func FF          setup   188.997 /   188.991 (+0.006)   hold     1.361 /     6.582 (-5.221)   setup 15364 endpoints, 15459 paths: largest difference 0.010, 0 outside; hold 15361 endpoints, 15361 paths: largest difference 9.998, 15 outside (first u_lookup_slice.slice_bag[2]$_DFF_P_/D: read back [5.0807], signed off [15.079])   FAIL

In release 1.1 the 3 ps ``lookup_bag`` fault went undetected, and it now fails. We also ran the
comparison alone on copies of the read-back lists with one fault each. Each of these failed: a
crossing register's second path removed, a hold endpoint removed, an extra endpoint, an unparsed
line, and a second path moved by 3 ps while the endpoint's worst path stayed the same.

A trial of the new variables used copies of release 1.1's top in ``build/eco/embedding_cache``
and of its sign-off run in ``build/signoff/embedding_cache_eco``, with
``HANDOFF_DIR=build/handoff_eco``. It built all 12 SDCs again and passed 12 of 12 in 388 s. Its set
was identical to release 1.1's, file by file.

Not checked
-----------

* We tried the variables only on copies of release 1.1's files. Release 1.2 has no ECO build and
  no ``signoff/embedding_cache_eco.toml`` yet. The ECO folder must also hold ``6_final.stamp``,
  because the file list reads the partition's views from it.
* Neither list names the path group. Paths are therefore paired by slack order, so a fault that
  exactly swapped the slacks of an endpoint's two groups would not be seen.
* The run times vary from 238 to 317 s for the same work. We did not measure the load from other
  sessions on the machine.
