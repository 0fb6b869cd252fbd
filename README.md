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

The top after routing (run ec-12, drawn by `make readme-picture`): the west pair of partitions
with the lookup and output buses in the channel between them, the central column of row and tag
RAMs, and the east pair. The grey bands are the channels and the pin strip, kept free of cells
in global placement. The partition after routing (run cp-04), with its sixteen banks along the
north and south edges and its pins on the east edge, is in
[doc/images/codebook_partition.png](doc/images/codebook_partition.png).

## Targets and results

**Release 1.0 is commit b79a666.** A clean checkout with an empty build folder gave SIGNOFF PASS
on both levels under `make signoff` and under `signoff run --release`, flat timing and the
project's own checks passed, and `make handoff` built the hand-off set with its SDC reproducing
sign-off's slack within 1 ps ([runs/release-1.0.rst](runs/release-1.0.rst)). The figures below
are those of that run, whose layouts are those of runs cp-04 and ec-12, recorded in
[runs/signoff.csv](runs/signoff.csv).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.909 ns, setup slack >= 0 | partition +24.5 ps; top +63.3 ps; flat +23.6 ps | cp-04, ec-12, flat timing |
| hold at SS and FF | >= 0 with 8 ps uncertainty | partition +11.5 ps; top +10.3 ps; flat +10.3 ps (FF) | cp-04, ec-12, flat timing |
| sustained rate, random codes, all hits | >= 0.45 rows a cycle | 0.498 (498 rows per 1,000 cycles) | bench `+test=workload` in the release runs |
| hit latency to the last accumulator write | <= 9 cycles | 8 | bench `+test=workload` in the release runs |
| clock insertion, pin to every flop and macro | <= 600 ps | 326.5 to 369.5 ps at SS (late arrivals) | flat timing on cp-04 and ec-12 |
| skew across the hierarchy | <= 100 ps | 43.0 ps at SS, 31.9 ps at FF (spread of late arrivals) | flat timing on cp-04 and ec-12 |
| SLVT share of cells | <= 28% | partition 8.2%, top 8.9% | `make vt-share` on cp-04, ec-12 |
| static IR drop | 1% partition, 2% top (3% in all) | 0.46%; 1.75% fed at the bumps, 2.21% together | cp-04, ec-12 |
| die outline | at most 17,440 and 96,490 um2 | 17,356 and 96,008 um2 | cp-04, ec-12 |
| utilisation | 52% partition, 54% top column | 52.2% and 54.8% at the floorplan, 53.5% and 59.2% at the end | cp-04, ec-12 |
| channels between partitions | <= 12 um | 12 um | flow settings |
| cells | about 112,000 (24,000 a partition, 16,000 top) | synthesis 21,227 and 15,705, 100,613 in all; placed after the ECO stage 23,094 and 23,008 cells, 115,384 in all with 69 SRAMs | cp-04, ec-12 |
| DRC and LVS | no class beyond a stock block's | both levels clean; the rule deck ran on a sample of windows (below) | cp-04, ec-12, runs/drc-samples.rst |
| power | | 328.9 mW at TT in the workload, partitions at 73.1 mW each | ec-12 |

The placed counts leave out fill and tap cells. With the taps (1,342 a partition, 5,069 at the
top) and the four partition instances the design has 125,894 instances, and 324,324 with fill.
Repair, hold and clock buffers make up the difference from synthesis.

## State

Closed: both levels through the ECO stage to GDS, whole sign-off in both modes at the slow,
typical and fast corners with extracted parasitics, the release bars, flat timing over both
levels, the project's own checks (SLVT share, scan shift, unknown control outputs after reset)
and the hand-off set (`make handoff`). [signoff/pending](signoff/pending) is empty. The run table
and the run records are in [runs/](runs/index.rst).

The RTL is frozen at commit 01a0016 (rtl/ unchanged since). At that RTL the partition's die is
170.96 x 101.52 um with a core of 168.80 x 99.36 um, filled to 52.2% at the floorplan against the
52% target. The top's die is 441.72 x 217.35 um with a core of 439.56 x 215.19 um; its column is
90.67 x 215.19 um, filled to 54.8% at the floorplan against the 54% target. Later RTL changes
need a reason from a report, a review or a failing test.

Known weaknesses:

- Timing and power through the SRAMs rest on typical-only Liberty and are estimates.
- The rule deck runs on a sample of each die's windows. Over the release run and further seeds,
  96 of the partition's 198 windows (48.5%) and 417 of the top's 990 (42.1%) were checked, all
  clean (runs/drc-samples.rst). The other windows were not checked.
- The top's IR figure depends on the bump array's position, which the plan gives only as one
  bump a rail every 50 um; its phase here is the die's south-west corner. The integration notes
  ask for the drop to be run again with the chip's own bumps.
- One mutant survives the sign-off's mutation check at the top: an extra enable of bank 8 while
  no lane is granted (mutant 106). It differs only at the macro's pins; no proof that no port
  shows it was made. Mutants 12, 96 and 99 are proved equivalent at the partition's ports by a
  reachability search, for 12 and 96 in two parts, from all-zero registers with `scan_en` at 0
  (runs/verification-m3.rst); the sign-off command still lists them as survivors.
- The bench's R9 check now asserts that every hit offered in a fill's tag read-modify-write
  window returns its row once, and `+test=fill_window` covers each edge of the window; it is
  bounded to one-row resident lookups (runs/verification-m3.rst).
- A register request in the two or three edges after `rst_n` falls, before the synchronized
  reset arrives, can still be performed (stated in the interface).
- The router's hold repair pads every endpoint that meets hold by only a few ps (1,137 buffers
  in the top's ECO stage, about 7% of its cell area), which no limit asks for.
- The clock window from the earliest early-derated arrival to the latest late-derated one is
  89.7 ps at SS. The skew figure above is the spread of late arrivals at one corner.
- The hand-off SDC is checked by worst slacks alone, within 1 ps; the partition's functional
  setup at SS reads back 0.91 ps from sign-off's. Shift mode in a stock OpenSTA
  matches sign-off only without the kit clock gates' `when` conditions (doc/integration.rst).

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools that
[tools/README.rst](tools/README.rst) lists (synthesis, place and route, the simulator and the
equivalence check), with OpenROAD, KLayout, Verilator, Yosys and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Generated files go to `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | bench, coverage and mutants of both levels, the partition through placement and equivalence, its layout and views for the top's synthesis, early sign-off of both levels, floorplan targets, model tests |
| `make signoff` | every level from synthesis through the ECO stage to GDS, the sign-off command on each, then flat timing and the project's own checks (`make -k` shows every failure) |
| `make release` | the sign-off command with the release bars on both levels, into `build/release/` |
| `make handoff`, `make handoff-check` | the hand-off set of both levels under `build/handoff/` with a generated file list, and its SDC timed back against sign-off's slack within 1 ps |
| `make drc-sample DRC_LEVEL=... DRC_SEED=...` | the rule deck on another sample of a level's windows |
| `make mutant-proofs` | the equivalence proofs and reachability searches of the mutant survivors (runs/verification-m3.rst) |
| `make synth-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views` | one level's synthesis, layout to the ECO stage or the final database, GDS, and both levels' abstract and timing views |
| `make ir-estimate`, `make flat-timing` | the top's drop fed at the bumps, from a stage's DEF, before a sign-off run; timing, clock insertion and skew over both levels flat, on the sign-off outputs |
| `make bench`, `make checks` | the testbench on the RTL; scan shift and unknown-output checks on the netlists |
| `make model`, `make model-test`, `make model-rate` | the protocol models (outside CI), the reference model's tests, the rate table |

`make handoff` collects the hand-off set under `build/handoff/`: GDS, netlist, sign-off's SPEF,
the abstract and Liberty at SS, TT and FF, and the SDC of each mode at each corner with numeric
port delays. It is not committed. [doc/integration.rst](doc/integration.rst) describes it, and
[doc/handoff.rst](doc/handoff.rst) compares the rate with the withdrawn 256x64 plan.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers of SRAMs, clock gates and synchronizers, SRAM models |
| `tb/`, `tests/` | the top-level testbench, its cases and the project's own checks |
| `model/` | reference model, rate model and protocol models |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and hand-off scripts per level |
| `signoff/` | sign-off configurations, the locked limits, the pending list and own sign-off scripts |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `doc/`, `runs/` | specification, interface, review, integration and hand-off notes; run records |
