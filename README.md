# Kencur-EMC embedding cache

The embedding cache of a recommendation accelerator, on ASAP7 at 1.1 GHz, with a 1.2 GHz grade. A lookup names a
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

The current release is 1.5 (7de9626). It ships two parts of revision 3 (`STATUS.lookup_stall`,
`ID` 0x454D4303): the 1.1 GHz
part, which is release 1.4 as released (4401900, revision 3 made in metal alone on release 1.3's
spare cells), and a 1.2 GHz grade built anew from RTL as its drop-in, with the same function,
cycles at every port, outline, pins, port budgets and corners
([doc/grade-1200.rst](doc/grade-1200.rst)). Each figure names its run: meco-01 and spares-cp-01
for the 1.1 GHz part, g1200-08 and g1200-10 ([runs/g1200-10.rst](runs/g1200-10.rst)) for the
grade's partition and top, "release run" for the clean-checkout run that
[runs/release-1.5.rst](runs/release-1.5.rst) describes, which rebuilt g1200-10's layouts bit for
bit and signed them off, and flat-1200 ([runs/flat-1200.rst](runs/flat-1200.rst)) for the grade's
flat setup at 0.833 ns. Earlier releases
are in [runs/releases.rst](runs/releases.rst).

| target | specification or goal | 1.1 GHz part (release 1.4) | 1.2 GHz grade | run |
|---|---|---|---|---|
| clock | 0.909 ns; grade 0.833 ns | 0.909 ns | 0.833 ns | |
| power at TT on the locked workload | partition 32 and 32.5 mW, block 160 and 158 mW (release goals) | 28.3 and 138.5 mW | 30.8 and 150.7 mW | spares-cp-01, meco-01; release run |
| cell area | 1.1 GHz: partition 3,260, top 4,212 um2 (release goals, with spares); grade: no goal | 3,255.3 and 4,211.8 um2 | 3,182.2 and 4,300.2 um2 | spares-cp-01, meco-01; g1200-10 |
| setup at SS | >= 0; 1.1 GHz: +41.9 and +19.0 ps; grade: +5 ps at each level (release goals) | partition +43.5 ps, top +19.2 ps, flat +15.6 ps | partition +37.5 ps, top +19.1 ps, flat +20.1 ps | as above; flat: release run, the grade's flat-1200 |
| hold at FF | >= 0, +5 ps at each level (release goals) | partition +5.3 ps, top +6.3 ps, flat +5.3 ps | partition +5.1 ps, top +6.3 ps, flat +5.1 ps | as above, flat: release run |
| pins and outline against release 1.4 | the grade frozen to them | (release 1.4) | outline, ports, 596 pins and their order equal (`[frozen]`) | g1200-10 |
| sustained rate, random codes, all hits | >= 0.45 rows a cycle | 0.498 | 0.498 | meco-01, g1200-10 |
| hit latency to the last accumulator write | <= 9 cycles | 8 | 8 | meco-01, g1200-10 |
| clock insertion, pin to every flop and macro | <= 600 ps | 319.4 to 380.9 ps at SS | 288.0 to 379.3 ps at SS | release run |
| skew across the hierarchy | <= 100 ps | 61.5 ps at SS | 91.3 ps at SS | release run |
| SLVT share of cells | <= 28% | partition 11.2%, top 9.8% | partition 13.0%, top 11.3% | release run |
| static IR drop | 1% partition, 2% top | 0.34% and 0.68% | 0.51% and 0.54% | spares-cp-01, meco-01; g1200-10 |
| die outline | at most 17,440 and 96,490 um2 | 17,402 and 96,188 um2 | 17,402 and 96,188 um2 | spares-cp-01, meco-01; g1200-10 |
| spare cells | 1.5 to 3% of cell area, a spare flop within 30 um of every control register | 62.9 and 77.2 um2 | partition 23 groups (2.15%), top 31 groups, placed with the logic | spares-cp-01, meco-01; g1200-10 |
| DRC and LVS | no class beyond a stock block's | clean on the sampled windows, LVS clean | clean on the sampled windows, LVS clean | all runs above |

## State

Closed in release 1.5:

- the 1.2 GHz grade at both levels, SIGNOFF PASS at 0.833 ns under `make signoff` and `--release`, from a clean checkout (release run)
- its changes, each with the report line behind it: the SRAM clock gates' own feed buffers (the partition's adders had launched 60 to 90 ps late), the tag RAM and the pooled output register clocked early on purpose, `pool_ready` taken off the pooled output's clock gate and made the last select of every register it reaches, the partition's scan outputs re-budgeted ([doc/grade-1200.rst](doc/grade-1200.rst); trials g1200-01 to g1200-09)
- a proof that the grade's `pool_gather` equals revision 3's at every port and cycle, a paired simulation, 17 hand-made mutants that the bench kills, and an independent review (G rows in [doc/design_review.rst](doc/design_review.rst))
- release 1.4's part signed off again beside it, its layouts compared with meco-01's checksums (`make signoff-1100`)
- CI on the grade's RTL; the released revisions' benches moved to `make regress`, which the release ran (5 of 5)
- the grade's flat timing at its own clock: `make -j2 -k signoff` at 41ecbe1 from a clean clone (3,236 s, exit 0, SIGNOFF PASS on all four configurations, every own check), with flat timing reading each part's constraints (flat-1200); the release run's flat timing had read the 1.1 GHz part's SDC
- the release run at 7de9626: `make -j2 signoff` (3,665 s) and `make -j2 release` (3,270 s) SIGNOFF PASS on all four configurations, `make regress` 5 of 5 (1,722 s); `make -j2 handoff` stopped on the grade's file list and passed at 638870d in the same clone, 24 of 24 sets within 1 ps (the fix changes a make-file key, no layout or sign-off input)

Open:

- [signoff/pending](signoff/pending) is empty.
- `make RELEASE=1.4 signoff` to `RELEASE=1.1` were not run end to end at the release commit. Release 1.4's part was (`make signoff-1100`), and release 1.3's layouts were rebuilt on the way and matched their checksums.

Weaknesses:

- The grade's hold keeps little over its goal: partition +5.1 ps, top +6.3 ps, flat +5.1 ps at FF.
- The pooled output register's clock is set by hand (one buffer level up, one delay buffer back) against two limits at once: its outputs' budget and sign-off's 5% window for port registers; `pool_ready` reaches its inputs with more than 30 ps to spare at SS (g1200-10).
- The grade's pooled output gate opens in stalled cycles, which the locked power workload (`pool_ready` high) does not exercise; no back-pressured power run was made (G-10).
- The grade's spares are placed ahead of the clock tree and kept from repair; their reach is checked on the final layouts only.
- Top setup of the 1.1 GHz part keeps 0.2 ps over its goal: the flag is a new port register, so sign-off's port-budget reference moved 1.7 ps later (meco-01, R3-3).
- The revision-3 test shares one of the bench's twelve runs (`+test=review_ports +then=lookup_stall`), since sign-off allows twelve; the mutant draw has no mutant in revision 3's or the grade's new logic, so hand-made mutants stand in.
- Release 1.4's scratch route reports two markers where the clock branch meets the held leaf; sign-off's routing and LVS checks pass, and the rule deck checks sampled windows only.
- 13 masks change in release 1.4, M1 and V1 among them; no attempt was made to keep the change to fewer layers.
- The crossing glitch check assumes the protocol, and a register-port reset during a transfer is not covered.
- Releases 1.2 to 1.4 keep eco-01's repair buffers on start nets, so 1,339 setup endpoints at SS lose more than 2 ps against release 1.1 (least slack +25.3 ps). The 15 new flops of revision 2 share one clock leaf of 49 sinks.
- Flat timing in shift mode holds `scan_en` at the scan flops' SE pins, not at the port.
- Timing and power through the SRAMs rest on typical-only Liberty and are estimates.
- The rule deck checks a sample of each die's windows ([runs/drc-samples.rst](runs/drc-samples.rst)).
- The top's IR figure depends on the bump array's position.
- Mutant survivors 12, 96, 99 and 106 are proved equivalent from zero registers with `scan_en` at 0 (`make mutant-proofs`), and the sign-off command still lists them.
- The read-back pairs an endpoint's paths of several path groups by slack order.
- CI took 1,565 s at eight threads alone on this session's machine at 09deb91 (13 of 13 steps; the grade's top bench with its mutants 1,109 s of it), over the 20 minutes it aims at; at 638870d, on the machine before, it took 1,097 s. Its package step took 9 s with the packages already installed, so a fresh machine takes longer.
- The bench's R9 check is bounded to one-row resident lookups.
- A register request in the two or three edges after `rst_n` falls can still be performed.
- `runs/signoff.csv`'s rows for release 1.3's top (`embedding_cache_spare`) hold its released layout's figures (4,211.8 um2, hold +6.5 ps, 478,613 um of wire), recorded by a whole sign-off run on the clean-checkout build of release 1.4 at 4401900; that run passed every check but `lock`, which asked for the grade's locked limits that the recording branch did not yet hold.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists
with the step each one runs. It also needs OpenROAD and its OpenSTA (`sta`), KLayout, Verilator,
Yosys and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
A level is signed off only when the command ends with SIGNOFF PASS. Generated files go to
`build/`, the grade's to `build/g1200/`.

The grade's RTL is a patch on revision 3 (`eco/g1200/rtl.patch`, applied under `build/g1200/rtl`),
its constraints are `constraints/func/*_1200.sdc` (shift mode as the 1.1 GHz part), its layout
settings and scripts are in `flow/g1200/`, its sign-off configurations are
`signoff/*_1200.toml` with the locked `*_1200.limits.toml`. Nothing of the grade reaches the
files that releases 1.1 to 1.4 build from.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | the grade's RTL: bench, coverage and mutant draw of both levels, its hand-made mutants, the pair proof against revision 3; the partition through placement and equivalence, its layout and views for the top's synthesis, early sign-off of both levels, floorplan targets, model tests |
| `make regress` | the released revisions' benches, coverage and mutant draws (revision 1 at both levels, revisions 2 and 3) and revision 3's hand-made mutants; every release runs it |
| `make -j2 -k signoff` | release 1.5: `signoff-1100` (release 1.4's part, see below, with its layouts compared with meco-01's checksums) beside `signoff-1200` (the grade: both levels from synthesis to GDS, sign-off of both, flat timing and the grade's own checks: scan shift, unknown outputs, crossing glitches, the SLVT share, the spare count and reach, the pair proof, the unclocked-register faults) |
| `make signoff-1100`, `make signoff-1200` | one part alone; `make GRADE=1200 TARGET` makes any target of the grade (`synth-LEVEL`, flow stages, `flat-timing`, `checks`, `handoff-part`, ...) |
| `make GRADE=1200 grade-mutants`, `make GRADE=1200 check-grade-pair` | the grade's hand-made mutants against its bench; the proof that its `pool_gather` equals revision 3's at every port and cycle, and both side by side in the simulator |
| `make -j2 release`, `make -j2 handoff` | the sign-off command with the release bars on both levels of both parts, into `build/release/` and `build/g1200/release/`; the hand-off sets of both parts under `build/handoff/` and `build/g1200/handoff/`, each SDC timed back against sign-off within 1 ps at every endpoint |
| `make RELEASE=1.4 signoff` to `RELEASE=1.1` | an older release alone; also for `release`, `handoff` and `checks` |
| `make meco`, `make meco-masks`, `make meco-picture`, `make rev3-mutants` | revision 3's metal-only ECO to GDS, chain report and views under `build/meco/`; the GDS layers that differ from release 1.3's top; its picture; revision 3's hand-made mutants against its bench |
| `make spares`, `make check-spares`, `make spare-pictures` | the spare groups of release 1.3 under `build/spare/`; their count, connections and reach (`make check-spares-fault` shows it failing); pictures |
| `make eco`, `make eco-picture`, `make eco-except` | the revision-2 ECO to GDS and views under `build/eco/`; its picture; its `[frozen]` exception list |
| `make drc-sample DRC_LEVEL=... DRC_SEED=...`, `make mutant-proofs` | the rule deck on another sample of a level's windows; the equivalence proofs and reachability searches of the mutant survivors |
| `make synth-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views`, `make ir-estimate`, `make flat-timing` | one level's synthesis, layout to the ECO stage or the final database, GDS, and both levels' views; the top's drop fed at the bumps; flat timing, clock insertion and skew over both levels |
| `make bench`, `make checks`, `make model`, `make model-test`, `make model-rate` | the testbench on the RTL; scan shift, unknown-output and crossing glitch checks on the netlists; the protocol models (outside CI), the reference model's tests, the rate table |

## Where the rest is

- [runs/releases.rst](runs/releases.rst): every release, its commit, checks, figures, closed items and weaknesses
- [runs/index.rst](runs/index.rst): every run of the flow, and [runs/signoff.csv](runs/signoff.csv) the figures of every configuration
- [doc/grade-1200.rst](doc/grade-1200.rst): the 1.2 GHz grade's changes, their causes and the cycles at the ports
- [doc/integration.rst](doc/integration.rst): outline, pins, clocks, supply, scan and the hand-off sets of both parts
- [doc/eco.rst](doc/eco.rst), [doc/spares.rst](doc/spares.rst) and [doc/design_review.rst](doc/design_review.rst): release 1.2's functional ECO, release 1.3's spare cells and release 1.4's metal-only ECO on them, and the reviews of revisions 2 and 3 and of the grade
- [doc/handoff.rst](doc/handoff.rst): the rate against the withdrawn 256x64 plan
- [tools/README.rst](tools/README.rst): tool versions and which tool runs each step

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `tests/` | SystemVerilog of both levels, wrappers of SRAMs, clock gates and synchronizers, SRAM models; the top-level testbench, its cases, hand-made mutants and the project's own checks |
| `model/`, `constraints/` | reference model, rate model and protocol models; SDC by mode, arranged by clock and interface, the grade's func SDC beside each |
| `flow/`, `signoff/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and hand-off scripts per level, the grade's folders in `flow/g1200/`, the spare plan and its stage; sign-off configurations, the locked limits, the pending list and own sign-off scripts |
| `eco/`, `designs/`, `review/` | revision 2 as patches of the RTL and the bench, the cone patch and the ECO's scripts; revision 3's patches and metal-only ECO scripts in `eco/rev3/`; the grade's patch in `eco/g1200/`; the design descriptions; the grade's pair proof and paired simulation |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
