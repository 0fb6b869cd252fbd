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

The top after routing (run TOP_RUN, drawn by `make readme-picture`): the west pair of partitions
with the lookup and output buses in the channel between them, the central column of row and tag
RAMs, and the east pair.

## Targets and results

**The design is not signed off.** SIGNOFF_STATE

| target | specification | measured | run |
|---|---|---|---|
TABLE_ROWS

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
| `make ci` | bench and mutants of both levels, the partition through placement, equivalence, early sign-off of both levels, floorplan targets, model tests |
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
