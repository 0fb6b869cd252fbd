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

The current release is 1.3 (cc5685d). "Release run" is the run that its record,
[runs/release-1.3.rst](runs/release-1.3.rst), describes. Earlier releases' figures are in
[runs/releases.rst](runs/releases.rst).

| target | specification or goal | current release | run |
|---|---|---|---|
| power at TT on the locked workload | partition 32 mW, block 160 mW (release goals) | 28.3 and 138.5 mW | spares-cp-01, spares-ec-02 |
| cell area | partition 3,220, top 4,150 um2 (release goals), 3,260 and 4,220 with spares | 3,255.3 and 4,211.8 um2, of which 62.9 and 77.2 um2 are spares | spares-cp-01, spares-ec-02 |
| setup at SS | >= 0, +15 ps (release goal) | partition +43.5 ps, top +21.0 ps, flat +16.2 ps | spares-cp-01, spares-ec-02, release run |
| hold at FF | >= 0, +5 ps (release goal) | partition +5.3 ps, top +6.5 ps, flat +5.3 ps | spares-cp-01, spares-ec-02, release run |
| start cells moved or resized by the ECO | as few as the change allows (release 1.2 goal) | 0 and 0 (506 and 621 spare and tie cells added) | spares-cp-01, spares-ec-02 |
| sustained rate, random codes, all hits | >= 0.45 rows a cycle | 0.498 | spares-ec-02 |
| hit latency to the last accumulator write | <= 9 cycles | 8 | spares-ec-02 |
| clock insertion, pin to every flop and macro | <= 600 ps | 319.4 to 380.9 ps at SS | release run |
| skew across the hierarchy | <= 100 ps | 61.5 ps at SS | release run |
| SLVT share of cells | <= 28% | partition 11.2%, top 9.8% | release run |
| static IR drop | 1% partition, 2% top | 0.34% and 0.68% | spares-cp-01, spares-ec-02 |
| die outline | at most 17,440 and 96,490 um2 | 17,402 and 96,188 um2 | spares-cp-01, spares-ec-02 |
| cells, synthesis | about 112,000 | 21,740 and 15,590, 102,550 in all (as release 1.2) | spares-cp-01, spares-ec-02 |
| DRC and LVS | no class beyond a stock block's | both levels clean on the sampled windows | spares-cp-01, spares-ec-02 |

## State

Release 1.3 is release 1.2 with spare groups for metal-only fixes ([doc/spares.rst](doc/spares.rst)).
[runs/releases.rst](runs/releases.rst) gives what each release closed and each weakness in full.

Closed in release 1.3:

- the spare plan, measured on the layouts and counted by an own check (`make check-spares`)
- R2-3, the occupancy reading of `live`, confirmed by the customer
- R2-11, an own check that proves qualified crossings free of glitches on the final netlists
- the ECO script's option to keep start loads on their drivers (`ECO_ISOLATE_NEW_LOADS`, [runs/eco-02.rst](runs/eco-02.rst))

Open:

- [signoff/pending](signoff/pending) is empty.
- `make RELEASE=1.2 signoff` and `make RELEASE=1.1 signoff` were not run end to end at this commit.
- Revision 3 (ID 0x454D4303) as a metal-only ECO on the spares has its RTL patch in `eco/rev3/` and a first sign-off configuration, and is not built yet.

Weaknesses:

- The spare flops' clocks are tied and on no scan chain, so a fix that uses one adds a clock sink and needs a `clock_tree` exception. The top's spares keep clear of clock wires on M1 and M2 and spread over up to 11 um, because flat timing's port budgets follow small changes of the tree (spares-ec-01).
- The crossing glitch check assumes the protocol, and a register-port reset during a transfer is not covered.
- Releases 1.2 and 1.3 keep eco-01's repair buffers on start nets, so 1,339 setup endpoints at SS lose more than 2 ps against release 1.1 (least slack +25.3 ps), and 1,248 still do in eco-02. The 15 new flops share one clock leaf of 49 sinks.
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
- CI took 922 s of its 30 minutes alone at eight threads at cc5685d, without the package step of `.ci/run`.
- The bench's R9 check is bounded to one-row resident lookups.
- A register request in the two or three edges after `rst_n` falls can still be performed.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists
with the step each one runs. It also needs OpenROAD and its OpenSTA (`sta`), KLayout, Verilator,
Yosys and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
A level is signed off only when the command ends with SIGNOFF PASS. Generated files go to `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | bench, coverage and mutants of both levels and of revision 2 (its patched RTL and bench), the partition through placement and equivalence, its layout and views for the top's synthesis, early sign-off of both levels, floorplan targets, model tests |
| `make signoff` | release 1.3: both levels from synthesis to GDS, the revision-2 ECO on release 1.1's top, the spare groups in both levels, the sign-off command on both levels with spares, then flat timing and the project's own checks (scan shift, unknown outputs, crossing glitches, the SLVT share, the ECO's exception list, the spare count); `make -k` shows every failure |
| `make RELEASE=1.2 signoff`, `make RELEASE=1.1 signoff` | release 1.2 (the partition and the ECO's top without spares) or release 1.1 (release 1.1's top in place of the ECO's); also for `release`, `handoff` and `checks` |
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
- [doc/eco.rst](doc/eco.rst), [doc/spares.rst](doc/spares.rst) and [doc/design_review.rst](doc/design_review.rst): release 1.2's functional ECO, release 1.3's spare cells and the review of revision 2
- [doc/handoff.rst](doc/handoff.rst): the rate against the withdrawn 256x64 plan
- [tools/README.rst](tools/README.rst): tool versions and which tool runs each step

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `tests/` | SystemVerilog of both levels, wrappers of SRAMs, clock gates and synchronizers, SRAM models; the top-level testbench, its cases and the project's own checks |
| `model/`, `constraints/` | reference model, rate model and protocol models; SDC by mode, arranged by clock and interface |
| `flow/`, `signoff/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and hand-off scripts per level, the spare plan and its stage; sign-off configurations, the locked limits, the pending list and own sign-off scripts |
| `eco/`, `designs/` | revision 2 as patches of the RTL and the bench, the cone patch, the ECO's layout script and picture, revision 3's RTL patch; the design descriptions of each revision |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
