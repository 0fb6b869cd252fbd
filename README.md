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

The top after routing (run ec-11, drawn by `make readme-picture`): the west pair of partitions
with the lookup and output buses in the channel between them, the central column of row and tag
RAMs, and the east pair. The grey bands are the channels and the pin strip, kept free of cells
in global placement. The partition after routing (run cp-03), with its sixteen banks along the
north and south edges and its pins on the east edge, is in
[doc/images/codebook_partition.png](doc/images/codebook_partition.png).

## Targets and results

**Both levels give SIGNOFF PASS**: the partition in run cp-03 and the top in run ec-11, whole
sign-off runs in both modes at the slow, typical and fast corners with extracted parasitics
(the top's figures from the layout of commit 0c426d6, the partition's from cp-03, whose layout
a clean build reproduces line for line; recorded in [runs/signoff.csv](runs/signoff.csv)). Flat
timing over both levels meets setup and hold, and the clock's insertion and skew limits. The one
row left in [signoff/pending](signoff/pending) is a locked goal that misstates the requirements
(below), which no check fails.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.909 ns, setup slack >= 0 | partition +24.5 ps; top +27.1 ps; flat +3.7 ps | cp-03, ec-11, flat timing |
| hold at SS and FF | >= 0 with 8 ps uncertainty | partition +12.5 ps; top +2.8 ps; flat +2.8 ps (FF) | cp-03, ec-11, flat timing |
| sustained rate, random codes, all hits | >= 0.45 rows a cycle | 0.498 (498 rows per 1,000 cycles) | bench `+test=workload` |
| hit latency to the last accumulator write | <= 9 cycles | 8 | bench `+test=workload` |
| clock insertion, pin to every flop and macro | <= 600 ps | 339.5 to 403.3 ps at SS (late arrivals) | flat timing on cp-03 and ec-11 |
| skew across the hierarchy | <= 100 ps | 63.8 ps at SS, 44.4 ps at FF (spread of late arrivals) | flat timing on cp-03 and ec-11 |
| SLVT share of cells | <= 28% | partition 8.2%, top 9.1% | `make vt-share` on cp-03, ec-11 |
| static IR drop | 1% partition, 2% top (3% in all) | 0.46%; 1.75% fed at the bumps, 2.21% together | cp-03, ec-11 |
| utilisation | 52% partition, 54% top column | 52.2% and 54.7% at the floorplan, 53.6% and 57.6% at the end | cp-03, ec-11 |
| channels between partitions | <= 12 um | 12 um | flow settings |
| cells | about 24,000 a partition, 16,000 top | 21,227 and 15,688 (100,582 in all) | synthesis, ec-11 |
| DRC and LVS | no class beyond a stock block's | both levels clean | cp-03, ec-11 |
| power | | 328.8 mW at TT in the workload, partitions at 73.1 mW each | ec-11 |

## RTL freeze

The RTL is frozen at commit 01a0016 (rtl/ unchanged since). At that RTL the partition's die is
170.96 x 101.52 um with a core of 168.80 x 99.36 um, filled to 52.2% at the floorplan against the
52% target (53.6% after routing, cp-03). The top's die is 441.72 x 217.35 um with a core of
439.56 x 215.19 um; its column is 90.67 x 215.19 um, filled to 54.7% at the floorplan against the
54% target (57.6% after routing, ec-11). Later RTL changes need a reason from a report, a review
or a failing test.

Known weaknesses:

- Three mutants survive that no port shows: a lane's first-row flag at 8 adders, an extra bank
  enable while idle, and a head load into an empty lane head.
- The bench's check of hits around a fill (R9) is partial, because hits within three cycles of
  the fill sit behind the miss's output beats.
- A register request in the two or three edges after `rst_n` falls, before the synchronized
  reset arrives, can still be performed (stated in the interface).
- Timing and power through the SRAMs rest on typical-only Liberty and are estimates.
- Margins are thin across the hierarchy: flat setup +3.7 ps at SS and hold +2.8 ps at FF.
- The clock window from the earliest early-derated arrival to the latest late-derated one is
  110.3 ps at SS. The skew figure above is the spread of late arrivals at one corner; the window
  also counts the 5% derates of the shared trunk both ways, which the timing checks remove as
  common-path pessimism.
- The rule deck runs on a sample of the top's die: 198 of its 990 windows in ec-11, and another
  198 drawn with a second seed, both clean (runs/ec-11.rst). The other windows were not checked.
- The top's IR figure depends on the bump array's position, which the plan gives only as one
  bump a rail every 50 um; its phase here is the die's south-west corner.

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
| `make ci` | bench, coverage and mutants of both levels, the partition through placement and equivalence, its layout and views for the top's synthesis, early sign-off of both levels, floorplan targets, model tests |
| `make signoff` | every level from synthesis to GDS, the sign-off command on each, then flat timing and the project's own checks (`make -k` shows every failure) |
| `make synth-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views` | one level's synthesis, layout to the final database, GDS, and both levels' abstract and timing views |
| `make ir-estimate`, `make flat-timing` | the top's drop fed at the bumps, from a stage's DEF, before a sign-off run; timing, clock insertion and skew over both levels flat, on the sign-off outputs |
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
