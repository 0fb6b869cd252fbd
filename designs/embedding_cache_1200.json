{
  "top": "embedding_cache",
  "files": [
    "build/g1200/rtl/common/*.sv",
    "build/g1200/rtl/partition/*.sv",
    "build/g1200/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "embedding_cache_tb",
    "files": [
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
      "name": "fakeram_256x128",
      "model": "rtl/macros/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "rtl/macros/fakeram7_128x64.v"
    },
    {
      "name": "codebook_partition"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func/embedding_cache_1200.sdc"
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
