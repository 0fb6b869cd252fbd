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

<img src="doc/images/embedding_cache.png" alt="Top layout" width="560">

The top after routing (run ec-28, release 1.1, drawn by `make readme-picture`): the west pair of
partitions with the lookup and output buses in the channel between them, the central column of
row and tag RAMs, and the east pair. The grey bands are the channels and the pin strip, kept free
of cells in global placement.

## Targets and results

The current release is 1.4 (4401900): revision 3 (`STATUS.lookup_stall`, `ID` 0x454D4303) made
in metal alone on release 1.3's spare cells. "Release run" is the run that its record,
[runs/release-1.4.rst](runs/release-1.4.rst), describes: `make signoff` and `--release` SIGNOFF PASS on both
levels and `make handoff` within 1 ps at every endpoint, from a clean checkout of 4401900. Commits after it
change documents and one make-file comment only. Earlier releases' figures are in
[runs/releases.rst](runs/releases.rst).

| target | specification or goal | current release | run |
|---|---|---|---|
| power at TT on the locked workload | partition 32 mW, block 160 mW (release goals) | 28.3 and 138.5 mW | spares-cp-01, meco-01 |
| cell area | partition 3,260, top 4,212 um2 (release goals, with spares) | 3,255.3 and 4,211.8 um2, of which 62.9 and 77.2 um2 are spares | spares-cp-01, meco-01 |
| setup at SS | >= 0; partition +41.9 ps, top +19.0 ps (release goals) | partition +43.5 ps, top +19.2 ps, flat +15.6 ps | spares-cp-01, meco-01, release run |
| hold at FF | >= 0, +5 ps (release goal) | partition +5.3 ps, top +6.3 ps, flat +5.3 ps | spares-cp-01, meco-01, release run |
| cells added, removed, moved or resized by the metal-only ECO | 0 (release goal) | 0, 0, 0 and 0; 13 spare cells used, 33 nets routed | meco-01 |
| masks changed by revision 3 | metal and via only | M1 to M7 and V1 to V6 (13) | meco-01 |
| sustained rate, random codes, all hits | >= 0.45 rows a cycle | 0.498 | meco-01 |
| hit latency to the last accumulator write | <= 9 cycles | 8 | meco-01 |
| clock insertion, pin to every flop and macro | <= 600 ps | 319.4 to 380.9 ps at SS | release run |
| skew across the hierarchy | <= 100 ps | 61.5 ps at SS | release run |
| SLVT share of cells | <= 28% | partition 11.2%, top 9.8% | release run |
| static IR drop | 1% partition, 2% top | 0.34% and 0.68% | spares-cp-01, meco-01 |
| die outline | at most 17,440 and 96,490 um2 | 17,402 and 96,188 um2 | spares-cp-01, meco-01 |
| cells, synthesis | about 112,000 | 21,740 and 15,534, 102,494 in all | spares-cp-01, meco-01 |
| DRC and LVS | no class beyond a stock block's | both levels clean on the sampled windows, LVS clean | spares-cp-01, meco-01 |

## State

Release 1.4 is release 1.3 with revision 3 wired from 13 spare cells in four groups of the top
([doc/spares.rst](doc/spares.rst), section Revision 3; [runs/meco-01.rst](runs/meco-01.rst), with a
picture of the used cells and the 33 nets routed). [runs/releases.rst](runs/releases.rst)
gives what each release closed and each weakness in full.

Closed in release 1.4:

- revision 3 in the specification, the interface, the reference model, a bench patch (`+then=lookup_stall`) and twelve hand-made mutants that the bench kills ([runs/rev3-bench.rst](runs/rev3-bench.rst))
- the metal-only ECO: spares only, `[frozen]` with `base_layers` judged, `cells_added` 0, the flag's flop on clock leaf 39 and in scan chain 5 (856 flops), only the changed nets routed with every other wire held
- the changed masks listed by an own check (`make meco-masks`), and the spare count with the used cells
- the constraints checks of the flow and the read-back shown failing on an unclocked ordinary register and on a used spare flop (`make check-unclocked-fault`)
- the review of revision 3 (R3 rows in [doc/design_review.rst](doc/design_review.rst))

Open:

- [signoff/pending](signoff/pending) is empty.
- `make RELEASE=1.3 signoff`, `RELEASE=1.2` and `RELEASE=1.1` were not run end to end at the release commit; release 1.3's layouts were rebuilt on the way and matched its checksums (`eco/rev3/start.sha256`).

Weaknesses:

- Top setup keeps 0.2 ps over its goal: the flag is a new port register, so sign-off's port-budget reference moved 1.7 ps later and every `clk` input path lost 1.7 ps (meco-01, R3-3).
- The revision-3 test shares one of the bench's twelve runs (`+test=review_ports +then=lookup_stall`), since sign-off allows twelve; the mutant draw has no mutant in the new logic, so twelve hand-made mutants stand in.
- The scratch route reports two markers where the clock branch meets the held leaf on its driver's pin; sign-off's routing and LVS checks of the merged layout pass, and the rule deck checks sampled windows only.
- 13 masks change, M1 and V1 among them, since every rewired pin is reached from M1; no attempt was made to keep the change to fewer layers.
- The crossing glitch check assumes the protocol, and a register-port reset during a transfer is not covered.
- Releases 1.2 to 1.4 keep eco-01's repair buffers on start nets, so 1,339 setup endpoints at SS lose more than 2 ps against release 1.1 (least slack +25.3 ps), and 1,248 still do in eco-02. The 15 new flops of revision 2 share one clock leaf of 49 sinks.
- The router reads the ECO's count path at +10.0 ps after routing, sign-off at +25.3 ps, and the ECO is judged by sign-off alone ([runs/extraction-1.2.rst](runs/extraction-1.2.rst)).
- The place-and-route timer reads output budgets more strictly, giving the pooled outputs -12.7 ps at SS (`pool_data[159]`, ec-28), and flat timing runs in sign-off's timer.
- Hold at FF keeps little over the 5 ps goal, and release 1.1's flow keeps an 8 ps hold allowance on the lookup inputs.
- The flow's final report and its tree and route stages choose the port budgets' reference register before the extracted wires are read.
- Flat timing in shift mode holds `scan_en` at the scan flops' SE pins, not at the port. Shift mode in a stock OpenSTA matches sign-off only without the kit clock gates' `when` conditions.
- Timing and power through the SRAMs rest on typical-only Liberty and are estimates.
- The rule deck checks a sample of each die's windows ([runs/drc-samples.rst](runs/drc-samples.rst)).
- The top's IR figure depends on the bump array's position.
- Mutant survivors 12, 96, 99 and 106 are proved equivalent from zero registers with `scan_en` at 0 (`make mutant-proofs`), and the sign-off command still lists all four.
- The read-back pairs an endpoint's paths of several path groups by slack order.
- CI took 1,617 s of its 30 minutes at eight threads at 4401900 (15 steps, revision 3's bench, coverage, mutant draw and hand-made mutants among them), while the release run shared the machine; the package step of `.ci/run` was not timed.
- The bench's R9 check is bounded to one-row resident lookups.
- A register request in the two or three edges after `rst_n` falls can still be performed.
- `runs/signoff.csv`'s row for release 1.3's top (`embedding_cache_spare`) holds spares-ec-01's figures (4,214.6 um2), recorded before spares-ec-02.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists
with the step each one runs. It also needs OpenROAD and its OpenSTA (`sta`), KLayout, Verilator,
Yosys and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
A level is signed off only when the command ends with SIGNOFF PASS. Generated files go to `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | bench, coverage and mutants of both levels and of revisions 2 and 3 (their patched RTL and bench, revision 3's hand-made mutants), the partition through placement and equivalence, its layout and views for the top's synthesis, early sign-off of both levels, floorplan targets, model tests |
| `make signoff` | release 1.4: both levels from synthesis to GDS, the revision-2 ECO on release 1.1's top, the spare groups in both levels, revision 3's metal-only ECO on the top with spares, the sign-off command on the partition with spares and on the ECO's top, then flat timing and the project's own checks (scan shift, unknown outputs, crossing glitches, the SLVT share, both ECOs' exception lists, the spare count with the used cells, the changed masks, the unclocked-register faults); `make -k` shows every failure |
| `make meco`, `make meco-masks`, `make meco-picture`, `make rev3-mutants` | revision 3's metal-only ECO to GDS, chain report and views under `build/meco/`; the GDS layers that differ from release 1.3's top; its picture; revision 3's hand-made mutants against its bench |
| `make RELEASE=1.3 signoff`, `RELEASE=1.2`, `RELEASE=1.1` | release 1.3 (both levels with spares), release 1.2 (the partition and the ECO's top without spares) or release 1.1 (release 1.1's top in place of the ECO's); also for `release`, `handoff` and `checks` |
| `make release`, `make handoff`, `make handoff-check` | the sign-off command with the release bars on both levels, into `build/release/`; the hand-off set of both levels under `build/handoff/` with a generated file list, and its SDC timed back against sign-off within 1 ps, worst slacks and every endpoint of each check (`HANDOFF_SOURCE_LEVEL` and `HANDOFF_RUN_LEVEL` take a level from another build folder and sign-off run) |
| `make spares`, `make check-spares`, `make spare-pictures` | the spare groups in both levels under `build/spare/`, with GDS and views; their count, connections and reach (`make check-spares-fault` shows it failing); pictures |
| `make eco`, `make eco-picture`, `make eco-except` | the revision-2 ECO to GDS and views under `build/eco/`; its picture; its `[frozen]` exception list written from the ECO's own lists |
| `make drc-sample DRC_LEVEL=... DRC_SEED=...`, `make mutant-proofs` | the rule deck on another sample of a level's windows; the equivalence proofs and reachability searches of the mutant survivors (runs/verification-m3.rst) |
| `make synth-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views`, `make ir-estimate`, `make flat-timing` | one level's synthesis, layout to the ECO stage or the final database, GDS, and both levels' abstract and timing views; the top's drop fed at the bumps, from a stage's DEF, before a sign-off run; timing, clock insertion and skew over both levels flat, on the sign-off outputs |
| `make bench`, `make checks`, `make model`, `make model-test`, `make model-rate` | the testbench on the RTL; scan shift, unknown-output and crossing glitch checks on the netlists (`make check-crossing-glitch-fault` shows the glitch check failing on a bad copy of the top); the protocol models (outside CI), the reference model's tests, the rate table |

## Where the rest is

- [runs/releases.rst](runs/releases.rst): every release, its commit, checks, figures, closed items and weaknesses
- [runs/index.rst](runs/index.rst): every run of the flow, and [runs/signoff.csv](runs/signoff.csv) the figures of every configuration
- [doc/integration.rst](doc/integration.rst): outline, pins, clocks, supply, scan and the hand-off set that `make handoff` collects (not committed)
- [doc/eco.rst](doc/eco.rst), [doc/spares.rst](doc/spares.rst) and [doc/design_review.rst](doc/design_review.rst): release 1.2's functional ECO, release 1.3's spare cells and release 1.4's metal-only ECO on them, and the reviews of revisions 2 and 3
- [doc/handoff.rst](doc/handoff.rst): the rate against the withdrawn 256x64 plan
- [tools/README.rst](tools/README.rst): tool versions and which tool runs each step

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `tests/` | SystemVerilog of both levels, wrappers of SRAMs, clock gates and synchronizers, SRAM models; the top-level testbench, its cases and the project's own checks |
| `model/`, `constraints/` | reference model, rate model and protocol models; SDC by mode, arranged by clock and interface |
| `flow/`, `signoff/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and hand-off scripts per level, the spare plan and its stage; sign-off configurations, the locked limits, the pending list and own sign-off scripts |
| `eco/`, `designs/` | revision 2 as patches of the RTL and the bench, the cone patch, the ECO's layout script and picture; revision 3's patches, spare pin list and metal-only ECO scripts in `eco/rev3/`; the design descriptions of each revision |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
