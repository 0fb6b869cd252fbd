# Kencur-EMC embedding cache

The embedding cache of a recommendation accelerator, on ASAP7 at 1.1 GHz. A lookup names a
table, a row, a bag and whether it is the bag's last row. Each cached row holds sixteen 8-bit
product-quantization codes, each code picks a four-dimension BF16 centroid from its subvector's
codebook, and the rows of a bag are summed in FP32 and leave as four 256-bit beats of BF16. The
top (`embedding_cache`) holds a 4-way, 256-set row cache in five 256x128 SRAMs, a 16-entry miss
merge and the register port. Four identical hardened partitions (`codebook_partition`) hold the
codebooks of two resident tables in sixteen 128x64 banks each, the bank arbiter, the return
crossbar and eight pooling adders. The specification is [doc/specification.rst](doc/specification.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

![Top layout](doc/images/embedding_cache.png)

The top after routing (run ec-08, drawn by `make readme-picture`): the west pair of partitions
with the lookup and output buses in the channel between them, the central column of row and tag
RAMs, and the east pair.

## Targets and results

**The design is not signed off.** The partition gives SIGNOFF PASS (run cp-03). The top's whole
sign-off run (ec-08) fails on setup (-69.7 ps at SS) and slew at five pooled-output registers whose
nets come out long across the west channel, on M7 width and V6 spacing markers of the top grid's
via stacks, and on its record row; 23 of its 30 checks pass. Flat timing over both levels shows the
same setup miss, and 111.9 ps of clock skew across the hierarchy against 100 ps. RTL freeze is not declared, because the output path's fix may touch the RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.909 ns, setup slack >= 0 | partition +24.5 ps; top -69.7 ps; flat -70.3 ps | cp-03, ec-08, flat timing |
| hold at SS and FF | >= 0 with 8 ps uncertainty | partition +12.5 ps; top +6.2 ps; flat +6.2 ps (FF) | cp-03, ec-08, flat timing |
| sustained rate, random codes, all hits | >= 0.45 rows a cycle | 0.498 (498 rows per 1,000 cycles) | bench `+test=workload` |
| hit latency to the last accumulator write | <= 9 cycles | 8 | bench `+test=workload` |
| clock insertion, pin to every flop and macro | <= 600 ps | 289.5 to 401.4 ps at SS (latest: a row RAM's clock pin) | flat timing on cp-03 and ec-08 |
| skew across the hierarchy | <= 100 ps | 111.9 ps at SS, missed by 11.9 ps (partition flops early, row RAM pins late) | flat timing on cp-03 and ec-08 |
| SLVT share of cells | <= 28% | partition 8.2%, top 9.0% | `make vt-share` on cp-03, ec-08 |
| static IR drop | 1% partition, 2% top (3% in all) | 0.46%, 1.70% with each partition at 73.1 mW | cp-03, ec-08 |
| utilisation at the start | 52% partition, 54% top column | 52.2% (cp-01) and 54.7% (ec-08) at floorplan, 53.6% and 58.4% at the end | cp-01, cp-03, ec-08 |
| channels between partitions | <= 12 um | 12 um | flow settings |
| cells | about 24,000 a partition, 16,000 top | 21,227 and 15,745 (100,639 in all) | first synthesis, ec-08 |
| DRC and LVS | no class beyond a stock block's | partition clean; top LVS clean, 2 deck rules open | cp-03, ec-08 |

Known weaknesses, besides the open items:

- Three mutants survive that no port shows: a lane's first-row flag at 8 adders, an extra bank
  enable while idle, and a head load into an empty lane head.
- The bench's check of hits around a fill (R9) is partial, because hits within three cycles of
  the fill sit behind the miss's output beats.
- A register request in the two or three edges after `rst_n` falls, before the synchronized
  reset arrives, can still be performed (stated in the interface).
- Timing and power through the SRAMs rest on typical-only Liberty and are estimates.

Open items stand in [signoff/pending](signoff/pending) with their figures and causes. The run
table and the run records are in [runs/](runs/index.rst).

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools that
[tools/README.rst](tools/README.rst) lists (synthesis, place and route, the simulator and the
equivalence check), with OpenROAD, KLayout, Verilator, Yosys and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Generated files go to `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | bench, coverage and mutants of both levels, the partition through placement, equivalence, early sign-off of both levels, floorplan targets, model tests |
| `make signoff` | every level from synthesis to GDS, the sign-off command on each, then flat timing and the project's own checks (`make -k` shows every failure) |
| `make synth-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views` | one level's synthesis, layout to the final database, GDS, and the partition's abstract and timing views |
| `make bench`, `make checks` | the testbench on the RTL; scan shift and unknown-output checks on the netlists |
| `make model`, `make model-test`, `make model-rate` | the protocol models (outside CI), the reference model's tests, the rate table |

The hand-off views (GDS, LEF, Liberty, netlists, SPEF and SDC) are built by make and not committed;
[doc/handoff.rst](doc/handoff.rst) lists them and compares the rate with the withdrawn 256x64 plan.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers of SRAMs, clock gates and synchronizers, SRAM models |
| `tb/`, `tests/` | the top-level testbench, its cases and the project's own checks |
| `model/` | reference model, rate model and protocol models |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final scripts per level |
| `signoff/` | sign-off configurations, the locked limits, the pending list and own sign-off scripts |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `doc/`, `runs/` | specification, interface, review, integration and hand-off notes; run records |
