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

![Cells of the release 1.2 ECO](doc/images/eco.png)

Release 1.2 is release 1.1's top after a functional ECO (run eco-01, drawn by `make
eco-picture`). Its 215 new cells are highlighted: the count of live miss-merge entries and the
new registers by the tag RAM, the read multiplexer by the register port, and repair buffers
between them. [doc/images/eco_detail.png](doc/images/eco_detail.png) is the box around them.

![Spare cells of release 1.3](doc/images/spares_embedding_cache.png)

Release 1.3 puts spare groups into the free sites of both levels of release 1.2 for metal-only
fixes (run spares-ec-02, drawn by `make spare-pictures`): the top's 27 groups are highlighted, by
the miss merge, the tag compare, the lookup queue and the register port in the central column.
The partition's 22 groups (spares-cp-01) are in
[doc/images/spares_codebook_partition.png](doc/images/spares_codebook_partition.png).

## Releases

| release | commit | state | partition | top and block | flat timing |
|---|---|---|---|---|---|
| 1.0 | b79a666 | clean checkout: `make signoff` and `--release` SIGNOFF PASS on both levels, `make handoff` read back within 1 ps (worst slacks) | setup +24.5 ps, hold +11.5 ps, 73.1 mW, 3,156.3 um2 (cp-04) | setup +63.3 ps, hold +10.3 ps, 328.9 mW, 4,373.9 um2 (ec-12) | setup +23.6 ps, hold +10.3 ps, skew 43.0 ps (place-and-route tool's timer) |
| 1.1 | 7170651 | clean checkouts: `make signoff` and `--release` SIGNOFF PASS on both levels (run A at 0a05f13, run B at 34d7d10, same layout and sign-off inputs), `make handoff` read back 12 of 12 sets at 7170651 in both runs' folders, the 100 worst endpoints of each check within 1 ps | setup +43.9 ps, hold +5.3 ps, 28.3 mW, 3,192.4 um2 (cp-11) | setup +19.4 ps, hold +6.6 ps, 138.4 mW, 4,115.6 um2 (ec-28) | setup +16.4 ps, hold +5.3 ps, skew 61.5 ps (sign-off's timer) |
| 1.2 | 122c6f7 | clean checkouts: `make signoff`, `--release` and `make handoff` at 122c6f7 (run B): SIGNOFF PASS on the partition and on the ECO's top, `[frozen]` judged (0 start cells moved or resized), read-back 12 of 12 sets at every endpoint within 1 ps; run A at 7d96b87 gave the same layout and verdicts | as release 1.1 (cp-11) | setup +21.0 ps, hold +6.5 ps, 138.5 mW, 4,134.6 um2 (eco-01) | setup +16.2 ps, hold +5.3 ps, skew 61.5 ps (sign-off's timer) |
| 1.3 | cc5685d | clean checkout at a03893d: `make signoff` and `--release` SIGNOFF PASS on both levels with spares, `[frozen]` judged (0 start cells moved or resized); `make handoff` at cc5685d read back 12 of 12 sets at every endpoint within 1 ps | setup +43.5 ps, hold +5.3 ps, 28.3 mW, 3,255.3 um2 (spares-cp-01) | setup +21.0 ps, hold +6.5 ps, 138.5 mW, 4,211.8 um2 (spares-ec-02) | setup +16.2 ps, hold +5.3 ps, skew 61.5 ps (sign-off's timer) |

Release 1.3 is release 1.2 with 22 spare groups in the partition and 27 in the top, put into
free sites as a placement ECO on each routed level: no cell of release 1.2 moved or changed
master, and only the tie nets were routed ([doc/spares.rst](doc/spares.rst)). Its record is
[runs/release-1.3.rst](runs/release-1.3.rst), and its runs are
[runs/spares-cp-01.rst](runs/spares-cp-01.rst) and [runs/spares-ec-02.rst](runs/spares-ec-02.rst).
The first hand-off run stopped on the spare flops' tied clocks in the read-back's constraints
check; cc5685d allows those pins alone there, and commits after it change documents only.

Release 1.2 and release 1.1 stay buildable at this commit with `make RELEASE=1.2 signoff` and
`make RELEASE=1.1 signoff` (then `release` and `handoff` with the same setting). Neither was run
end to end at this commit. Release 1.3's own run builds release 1.2's layouts of both levels from
synthesis on the way, and its start check found them byte for byte equal to release 1.2's
(`flow/spares.sha256`: DEF, netlist and chain report of each level); the sign-off runs of
release 1.2's levels were not repeated at this commit.

Release 1.2 is revision 2 (`MISS_LEVEL`, `ID` 0x454D4302) by a functional ECO on release 1.1's
routed top. Its record is [runs/release-1.2.rst](runs/release-1.2.rst) and its ECO's is
[runs/eco-01.rst](runs/eco-01.rst). Run A's hand-off list refused the ECO's files; fd7e6bc fixed
their naming in `mk/handoff.mk`, and commits after 122c6f7 change documents only.

Release 1.1 gates every SRAM's clock and keeps each hold margin once, where a measured
correlation supports it. `make RELEASE=1.1 signoff` builds the same layouts and signs off
release 1.1's top in place of the ECO's; a checkout of 7170651 builds it too. Its record is
[runs/release-1.1.rst](runs/release-1.1.rst), release 1.0's is
[runs/release-1.0.rst](runs/release-1.0.rst), the trials are cp-05 to cp-11 and ec-13 to ec-28
in [runs/](runs/index.rst), and [runs/signoff.csv](runs/signoff.csv) holds the figures of every
configuration.

## Targets and results

Release 1.3's figures (spares-cp-01 and spares-ec-02, flat timing from the release run), with
those of releases 1.2, 1.1 and 1.0 beside them. The partition is the same in 1.1 and 1.2.

| target | specification or goal | release 1.3 | release 1.2 | release 1.1 | release 1.0 |
|---|---|---|---|---|---|
| power at TT on the locked workload | partition 32 mW, block 160 mW (release goals) | 28.3 mW and 138.5 mW | partition 28.3 mW, block 138.5 mW | 28.3 and 138.4 mW | 73.1 and 328.9 mW |
| cell area | partition 3,220, top 4,150 um2 (release goals) | 3,255.3 and 4,211.8 um2 (with 62.9 and 77.2 um2 of spares; goals 3,260 and 4,220) | 3,192.4 and 4,134.6 um2 | 3,192.4 and 4,115.6 um2 | 3,156.3 and 4,373.9 um2 |
| setup at SS | >= 0; +15 ps (release goal) | partition +43.5 ps, top +21.0 ps, flat +16.2 ps | partition +43.9 ps, top +21.0 ps, flat +16.2 ps | +43.9, +19.4, +16.4 ps | +24.5, +63.3, +23.6 ps |
| hold at FF | >= 0; +5 ps (release goal) | partition +5.3 ps, top +6.5 ps, flat +5.3 ps | partition +5.3 ps, top +6.5 ps, flat +5.3 ps | +5.3, +6.6, +5.3 ps | +11.5, +10.3, +10.3 ps |
| start cells moved or resized by the ECO | as few as the change allows (release 1.2 goal) | 0 and 0 (506 and 621 spare and tie cells added) | 0 and 0 (215 added, 51 removed) | | |
| sustained rate, random codes, all hits | >= 0.45 rows a cycle | 0.498 | 0.498 | 0.498 | 0.498 |
| hit latency to the last accumulator write | <= 9 cycles | 8 | 8 | 8 | 8 |
| clock insertion, pin to every flop and macro | <= 600 ps | 319.4 to 380.9 ps at SS | 319.4 to 380.9 ps at SS | 319.4 to 380.9 ps | 326.5 to 369.5 ps |
| skew across the hierarchy | <= 100 ps | 61.5 ps at SS | 61.5 ps at SS | 61.5 ps | 43.0 ps |
| partition 11.2%, top 9.8% share of cells | <= 28% | partition 11.2%, top 9.8% | partition 11.4%, top 10.0% | 11.4% and 10.1% | 8.2% and 8.9% |
| static IR drop | 1% partition, 2% top | 0.34% and 0.68% | 0.34% and 0.68% | 0.34% and 0.68% | 0.46% and 1.75% |
| die outline | at most 17,440 and 96,490 um2 | 17,402 and 96,188 um2 | 17,402 and 96,188 um2 | 17,402 and 96,188 um2 | 17,356 and 96,008 um2 |
| cells, synthesis | about 112,000 | as release 1.2 | 21,740 and 15,590, 102,550 in all | 21,740 and 15,565, 102,525 | 21,227 and 15,705, 100,613 |
| DRC and LVS | no class beyond a stock block's | both levels clean on the sampled windows | both levels clean on the sampled windows and the further seeds | clean on the sampled windows | clean |

## State

Release 1.3 carries spare groups in both levels' base layers: each group holds 21 spare gates and
flops of revision 2's cone kinds and two tie cells, every input tied low, every output open, the
flops' clocks tied and on no scan chain, all named `spare_*` ([doc/spares.rst](doc/spares.rst),
which also gives the rules for a metal-only ECO that uses them). The insertion is a stage of its
own (`flow/scripts/spares.tcl`, `mk/spares.mk`) on release 1.2's routed levels, checked against
their checksums, and each level has its own sign-off configuration
([signoff/codebook_partition_spare.toml](signoff/codebook_partition_spare.toml),
[signoff/embedding_cache_spare.toml](signoff/embedding_cache_spare.toml)) whose `[frozen]` table
starts at release 1.2's level and excepts `spare_*`.

Closed in release 1.3:

- the spare plan and its figures measured on the layouts: 1.97% and 1.87% of the cell area, every
  control register within 13 um of a spare flop, groups counted by master and region as an own
  check (`make check-spares`, seen to fail on a spare input moved onto the clock);
- R2-3: the customer confirmed the occupancy reading of `live`, now stated in the specification
  and the interface;
- R2-11: an own check proves on the final netlists that no held bit of a qualified crossing reaches
  a register of the other domain while its qualifier is inactive (98 of 98 on the top; the
  partition has one domain), and fails on a bad copy (`make check-crossing-glitch-fault`);
- the ECO's repair: the ECO script can keep start loads on their drivers and isolate only the new
  branch (`ECO_ISOLATE_NEW_LOADS`, `make eco-trial`); its trial on revision 2 left 1 start pin
  behind a new buffer (46 in eco-01), and release 1.2's layout stays as released
  ([runs/eco-02.rst](runs/eco-02.rst)).

Release 1.2 is revision 2: the register `MISS_LEVEL` (0x0038, the miss merge's live entries and
their peak) and `ID` 0x454D4302, taken into release 1.1's routed top by a functional ECO
([doc/eco.rst](doc/eco.rst)). rtl/, tb/, constraints/ and the flow stay at release 1.1, and eco/
holds the revision's RTL and bench patches, the cone patch and the ECO's layout script. The ECO
has its own sign-off configuration, [signoff/embedding_cache_eco.toml](signoff/embedding_cache_eco.toml),
whose `[frozen]` table starts at release 1.1's routed top.

Closed in release 1.2:

- the change in the specification, the interface, the reference model and the bench patch, read
  by a reviewer with no part in it ([doc/design_review.rst](doc/design_review.rst), R2-1 to
  R2-14, with what covers each);
- the ECO: 215 cells added, 51 removed, none of release 1.1's moved or resized, chain 0 at 871 top
  flops, the start checked against release 1.1's checksums, timed on sign-off's extraction of
  the start with no hold allowance on the lookup inputs;
- the cause of the flow's and sign-off's disagreement on the west channel's clock nets, the
  coupling capacitance's place on each wire segment ([runs/extraction-1.2.rst](runs/extraction-1.2.rst));
  release 1.1's flow keeps its allowance, and the ECO needs none;
- the hand-off read-back over every endpoint of every mode and corner, whose far-endpoint
  differences were the comparison's own fault ([runs/readback-1.2.rst](runs/readback-1.2.rst));
- the top's release 1.1 mutant survivors 99 and 106, both proved equivalent ([runs/mutants-1.2.rst](runs/mutants-1.2.rst));
- the further DRC seeds on release 1.2's layouts, and the integration notes' supply, drop, scan
  and clock figures at release 1.2.

[signoff/pending](signoff/pending) is empty.

Known weaknesses:

- The spare flops' clocks are tied: a fix that uses one must join it to a clock leaf, which adds
  a sink to the tree and needs a `clock_tree` exception then. The spare flops are on no chain.
- In the top the spares keep clear of the clock nets' M1 and M2 wires, which spreads a group over
  up to 11 um. Without the clearance three gated clock leaves were rerouted and flat timing's
  port-budget reference pin moved, 2.1 ps of setup on `pool_ready` (spares-ec-01): flat timing's
  budgets follow the clock pin nearest the mean arrival and jump with small changes of the tree.
- The crossing glitch check assumes the protocol, that held bits change only while the receiving
  qualifier is inactive, which the bench checks; a register-port reset during a transfer is not
  covered.
- Releases 1.2 and 1.3 keep eco-01's layout, whose repair buffered start nets that gained new
  pins; 1,339 setup endpoints at SS lose more than 2 ps against release 1.1, the least slack
  among them +25.3 ps. The changed script's trial (eco-02) still loses more than 2 ps at 1,248,
  most of it coupling from new and rerouted wires beside unchanged nets, which the script does not
  address. The 15 new flops share one clock leaf, now 49 sinks.
- The router's own post-route reading of the ECO's count path is +10.0 ps, where sign-off reads
  +25.3 ps; the ECO judges the routed patch by sign-off alone (runs/extraction-1.2.rst).
- The place-and-route tool's timer reads an output's `-max` budget from the reference register's
  early arrival with partial common-path credit, where sign-off's timer takes its late arrival.
  Read that way, flat timing gives the pooled outputs -12.7 ps at SS (`pool_data[159]`, ec-28).
  Flat timing runs in sign-off's timer (tools/README.rst), and the top's own sign-off passes them.
- Hold at FF keeps little over the 5 ps goal: partition +5.3 ps, top +6.5 ps, flat +5.3 ps.
  Release 1.1's flow keeps the lookup inputs' hold allowance of 8 ps, since its extractor places
  coupling along each wire and sign-off's at each segment's end (runs/extraction-1.2.rst).
- The flow's final report and its tree and route stages still choose the port budgets' reference
  register before the extracted wires are read; only the top's ECO stage reads the constraints
  again on them.
- Flat timing in shift mode holds `scan_en` on the scan flops' SE pins rather than at the port,
  so paths through other logic that `scan_en` reaches are timed for both of its values.
- Timing and power through the SRAMs rest on typical-only Liberty and are estimates; the macros'
  clock power follows their gated clocks, and their leakage and the specification's allowance
  (1.0 and 2.5 mW a macro) stand.
- The rule deck runs on a sample of each die's windows; the further seeds leave about half of the
  partition's windows and most of the top's unchecked (runs/drc-samples.rst).
- The top's IR figure depends on the bump array's position (one bump a rail every 50 um, phase at
  the die's south-west corner).
- Mutant survivors: partition 12 and 96, and the top's 99 and 106, all in the partition RTL.
  `make mutant-proofs` proves each one equivalent at the partition's ports (runs/verification-m3.rst
  and runs/mutants-1.2.rst), 106 in two steps through a copy whose lanes ignore the data of
  skipped arrivals. The proofs start from zero registers with `scan_en` at 0, and the sign-off
  command still lists all four. The ECO's mutant draw put no mutant into the new logic; eight
  hand-made mutants of it each fail the bench's `miss_level` test.
- The read-back pairs an endpoint's paths of several path groups by slack order, since neither
  list names the group; a fault that swapped two groups' slacks at one endpoint would not show.
- CI's budget is 30 minutes at eight threads with no other run on the machine. At cc5685d,
  `make ci` by hand in a clean checkout took 922 s alone at eight threads, 12 of 12 steps
  (runs/release-1.3.rst); the package step of `.ci/run` was not part of that time.
- The bench's R9 check is bounded to one-row resident lookups (runs/verification-m3.rst).
- A register request in the two or three edges after `rst_n` falls can still be performed
  (stated in the interface).
- Shift mode in a stock OpenSTA matches sign-off only without the kit clock gates' `when`
  conditions (doc/integration.rst), which also stand in front of every SRAM.

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools that
[tools/README.rst](tools/README.rst) lists (synthesis, place and route, the simulator and the
equivalence check), with OpenROAD and its OpenSTA (`sta`), KLayout, Verilator, Yosys and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Generated files go to `build/`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | bench, coverage and mutants of both levels and of revision 2 (its patched RTL and bench), the partition through placement and equivalence, its layout and views for the top's synthesis, early sign-off of both levels, floorplan targets, model tests |
| `make signoff` | release 1.3: both levels from synthesis to GDS, the revision-2 ECO on release 1.1's top, the spare groups in both levels, the sign-off command on both levels with spares, then flat timing and the project's own checks (scan shift, unknown outputs, crossing glitches, partition 11.2%, top 9.8% share, the ECO's exception list, the spare count); `make -k` shows every failure |
| `make RELEASE=1.2 signoff`, `make RELEASE=1.1 signoff` | release 1.2 (the partition and the ECO's top without spares) or release 1.1 (release 1.1's top in place of the ECO's); also for `release`, `handoff` and `checks` |
| `make spares`, `make check-spares`, `make spare-pictures` | the spare groups in both levels under `build/spare/`, with GDS and views; their count, connections and reach (`make check-spares-fault` shows it failing); pictures |
| `make release` | the sign-off command with the release bars on both levels, into `build/release/` |
| `make eco`, `make eco-picture`, `make eco-except` | the revision-2 ECO to GDS and views under `build/eco/`; its picture; its `[frozen]` exception list written from the ECO's own lists |
| `make handoff`, `make handoff-check` | the hand-off set of both levels under `build/handoff/` with a generated file list, and its SDC timed back against sign-off within 1 ps, worst slacks and every endpoint of each check (`HANDOFF_SOURCE_LEVEL` and `HANDOFF_RUN_LEVEL` take a level from another build folder and sign-off run) |
| `make drc-sample DRC_LEVEL=... DRC_SEED=...` | the rule deck on another sample of a level's windows |
| `make mutant-proofs` | the equivalence proofs and reachability searches of the mutant survivors (runs/verification-m3.rst) |
| `make synth-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL`, `views` | one level's synthesis, layout to the ECO stage or the final database, GDS, and both levels' abstract and timing views |
| `make ir-estimate`, `make flat-timing` | the top's drop fed at the bumps, from a stage's DEF, before a sign-off run; timing, clock insertion and skew over both levels flat, on the sign-off outputs |
| `make bench`, `make checks` | the testbench on the RTL; scan shift, unknown-output and crossing glitch checks on the netlists (`make check-crossing-glitch-fault` shows the glitch check failing on a bad copy of the top) |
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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and hand-off scripts per level; the spare plan and its stage |
| `signoff/` | sign-off configurations, the locked limits, the pending list and own sign-off scripts |
| `eco/` | revision 2 as patches of the RTL and the bench, the cone patch, the ECO's layout script and picture |
| `designs/` | the design descriptions of release 1.1 and of revision 2 |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `doc/`, `runs/` | specification, interface, review, integration and hand-off notes; run records |
