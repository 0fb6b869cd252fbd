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

The top after routing (run ec-28, release 1.1, drawn by `make readme-picture`): the west pair of
partitions with the lookup and output buses in the channel between them, the central column of
row and tag RAMs, and the east pair. The grey bands are the channels and the pin strip, kept free
of cells in global placement. The partition after routing (run cp-11), with its sixteen banks
along the north and south edges and its pins on the east edge, is in
[doc/images/codebook_partition.png](doc/images/codebook_partition.png).

## Releases

| release | commit | state | partition | top and block | flat timing |
|---|---|---|---|---|---|
| 1.0 | b79a666 | clean checkout: `make signoff` and `--release` SIGNOFF PASS on both levels, `make handoff` read back within 1 ps (worst slacks) | setup +24.5 ps, hold +11.5 ps, 73.1 mW, 3,156.3 um2 (cp-04) | setup +63.3 ps, hold +10.3 ps, 328.9 mW, 4,373.9 um2 (ec-12) | setup +23.6 ps, hold +10.3 ps, skew 43.0 ps (place-and-route tool's timer) |
| 1.1 | 7170651 | clean checkouts: `make signoff` and `--release` SIGNOFF PASS on both levels (run A at 0a05f13, run B at 34d7d10, same layout and sign-off inputs), `make handoff` read back 12 of 12 sets at 7170651 in both runs' folders, the 100 worst endpoints of each check within 1 ps | setup +43.9 ps, hold +5.3 ps, 28.3 mW, 3,192.4 um2 (cp-11) | setup +19.4 ps, hold +6.6 ps, 138.4 mW, 4,115.6 um2 (ec-28) | setup +16.4 ps, hold +5.3 ps, skew 61.5 ps (sign-off's timer) |

Release 1.1 gates every SRAM's clock and keeps each hold margin once, where a measured
correlation supports it. Its record is [runs/release-1.1.rst](runs/release-1.1.rst), release
1.0's is [runs/release-1.0.rst](runs/release-1.0.rst), its trials are cp-05 to cp-11 and ec-13 to
ec-28 in [runs/](runs/index.rst), and [runs/signoff.csv](runs/signoff.csv) holds its figures.

## Targets and results

Release 1.1's figures (cp-11 and ec-28, reproduced by the clean-checkout release run), with
release 1.0's beside them.

| target | specification or goal | release 1.1 | release 1.0 |
|---|---|---|---|
| power at TT on the locked workload | partition 32 mW, block 160 mW (release 1.1 goals) | partition 28.3 mW, block 138.4 mW | 73.1 and 328.9 mW |
| cell area | partition 3,220, top 4,150 um2 (release 1.1 goals) | 3,192.4 and 4,115.6 um2 | 3,156.3 and 4,373.9 um2 |
| setup at SS | >= 0; +15 ps (release 1.1 goal) | partition +43.9 ps, top +19.4 ps, flat +16.4 ps | +24.5, +63.3, +23.6 ps |
| hold at FF | >= 0; +5 ps (release 1.1 goal) | partition +5.3 ps, top +6.6 ps, flat +5.3 ps | +11.5, +10.3, +10.3 ps |
| sustained rate, random codes, all hits | >= 0.45 rows a cycle | 0.498 | 0.498 |
| hit latency to the last accumulator write | <= 9 cycles | 8 | 8 |
| clock insertion, pin to every flop and macro | <= 600 ps | 319.4 to 380.9 ps at SS | 326.5 to 369.5 ps |
| skew across the hierarchy | <= 100 ps | 61.5 ps at SS | 43.0 ps |
| SLVT share of cells | <= 28% | partition 11.4%, top 10.1% | 8.2% and 8.9% |
| static IR drop | 1% partition, 2% top | 0.34% and 0.68% | 0.46% and 1.75% |
| die outline | at most 17,440 and 96,490 um2 | 17,402 and 96,188 um2 | 17,356 and 96,008 um2 |
| cells, synthesis | about 112,000 | 21,740 and 15,565, 102,525 in all | 21,227 and 15,705, 100,613 |
| DRC and LVS | no class beyond a stock block's | both levels clean on the sampled windows | clean |

## State

Closed in release 1.1: a clock gate in front of each of the 69 SRAMs (RTL frozen at bdd6ee6), the
tree hanging each gate beside its SRAM at the flops' level, the partition H balanced to the
partition's own insertion, the tree's non-default rule on every net, hold repaired to its margin
alone, margins sized from measured correlations, the release 1.1 goals in each level's own
configuration, flat timing in sign-off's timer with the gated registers timed in shift mode, the
hand-off read-back endpoint by endpoint. [signoff/pending](signoff/pending) is empty.

Known weaknesses:

- The place-and-route tool's timer reads an output's `-max` budget from the reference register's
  early arrival with partial common-path credit, where sign-off's timer takes its late arrival.
  Read that way, flat timing gives the pooled outputs -12.7 ps at SS (`pool_data[159]`, ec-28).
  Flat timing runs in sign-off's timer (tools/README.rst), and the top's own sign-off passes them.
- Hold at FF keeps little over the 5 ps goal: partition +5.3 ps, top +6.6 ps, flat +5.3 ps. The
  top's ECO margins rest on one layout's measured correlation each (runs/ec-23.rst to ec-28.rst),
  including the lookup inputs' allowance of 8 ps, where sign-off's extraction reads the long
  west-channel nets 4 to 6 ps slower than the flow's.
- The flow's final report and its tree and route stages still choose the port budgets' reference
  register before the extracted wires are read; only the top's ECO stage reads the constraints
  again on them.
- Flat timing in shift mode holds `scan_en` on the scan flops' SE pins rather than at the port,
  so paths through other logic that `scan_en` reaches are timed for both of its values.
- Timing and power through the SRAMs rest on typical-only Liberty and are estimates; the macros'
  clock power follows their gated clocks, and their leakage and the specification's allowance
  (1.0 and 2.5 mW a macro) stand.
- The rule deck runs on a sample of each die's windows; release 1.1's layouts were checked only
  on the sign-off runs' own samples, not on the further seeds of release 1.0 (runs/drc-samples.rst).
- The top's IR figure depends on the bump array's position (one bump a rail every 50 um, phase at
  the die's south-west corner).
- Mutant survivors: partition 12 and 96 (proved equivalent by a reachability search in
  runs/verification-m3.rst, still listed by the sign-off command); the top's mutation check
  passed in ec-28 and in the release run, whose survivors were not read.
- The bench's R9 check is bounded to one-row resident lookups (runs/verification-m3.rst).
- A register request in the two or three edges after `rst_n` falls can still be performed
  (stated in the interface).
- Shift mode in a stock OpenSTA matches sign-off only without the kit clock gates' `when`
  conditions (doc/integration.rst), which also stand in front of every SRAM.
- The drops, grid and scan figures in the integration notes' Supply and Scan sections are still
  release 1.0's (ec-12); its outline, pin, clock and port-reference tables are release 1.1's.
- `make signoff` and `--release` of release 1.1 ran from clean checkouts of 0a05f13 and 34d7d10;
  7170651 changes only the read-back's Liberty handling, and `make handoff` ran at it in those
  build folders.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools that
[tools/README.rst](tools/README.rst) lists (synthesis, place and route, the simulator and the
equivalence check), with OpenROAD and its OpenSTA (`sta`), KLayout, Verilator, Yosys and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Generated files go to `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | bench, coverage and mutants of both levels, the partition through placement and equivalence, its layout and views for the top's synthesis, early sign-off of both levels, floorplan targets, model tests |
| `make signoff` | every level from synthesis through the ECO stage to GDS, the sign-off command on each, then flat timing and the project's own checks (`make -k` shows every failure) |
| `make release` | the sign-off command with the release bars on both levels, into `build/release/` |
| `make handoff`, `make handoff-check` | the hand-off set of both levels under `build/handoff/` with a generated file list, and its SDC timed back against sign-off within 1 ps, worst slacks and every endpoint of each check (`HANDOFF_SOURCE_LEVEL` and `HANDOFF_RUN_LEVEL` take a level from another build folder and sign-off run) |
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
