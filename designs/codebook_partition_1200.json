{
  "top": "codebook_partition",
  "files": [
    "build/g1200/rtl/common/sram_128x64.sv",
    "build/g1200/rtl/common/clock_gate.sv",
    "build/g1200/rtl/partition/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "embedding_cache_tb",
    "instance": "dut.u_partition_0",
    "files": [
      "build/g1200/rtl/common/sram_256x128.sv",
      "build/g1200/rtl/common/sync_2ff.sv",
      "build/g1200/rtl/common/reset_sync.sv",
      "build/g1200/rtl/top/*.sv",
      "rtl/macros/fakeram_256x128.v",
      "rtl/macros/fakeram7_128x64.v",
      "build/g1200/tb/pooling_arith_pkg.sv",
      "build/g1200/tb/embedding_bench_pkg.sv",
      "build/g1200/tb/embedding_cache_tb.sv"
    ],
    "inc": [
      "build/g1200/tb"
    ],
    "data": [
      "tests/cases/fp32_add.hex",
      "tests/cases/bf16_round.hex",
      "tests/cases/bag_arithmetic.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=review_cache +seed=1",
      "+test=review_ports +seed=1 +then=lookup_stall",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=model_cases +seed=1",
      "+test=fill_window +seed=1",
      "+test=miss_level +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "rtl/macros/fakeram7_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func/codebook_partition_1200.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
