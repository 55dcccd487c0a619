{
  "top": "bwe",
  "files": [
    "build/rev04/src/rtl/bwe_clock_gate.v",
    "build/rev04/src/rtl/bwe_sync.v",
    "build/rev04/src/rtl/bwe_reset_sync.v",
    "build/rev04/src/rtl/bwe_reset_order.v",
    "build/rev04/src/rtl/bwe_sram_1r1w_128x64.v",
    "build/rev04/src/rtl/bwe_sram_1rw_256x64.v",
    "build/rev04/src/rtl/bwe_ingress.v",
    "build/rev04/src/rtl/bwe_cdc_fifo.v",
    "build/rev04/src/rtl/bwe_parser.v",
    "build/rev04/src/rtl/bwe_regs.v",
    "build/rev04/src/rtl/bwe_dequant.v",
    "build/rev04/src/rtl/bwe_scatter.v",
    "build/rev04/src/rtl/bwe_radix4.v",
    "build/rev04/src/rtl/bwe_twiddle.v",
    "build/rev04/src/rtl/bwe_idft16.v",
    "build/rev04/src/rtl/bwe_row_engine.v",
    "build/rev04/src/rtl/bwe_transpose.v",
    "build/rev04/src/rtl/bwe_column_engine.v",
    "build/rev04/src/rtl/bwe_write_queue.v",
    "build/rev04/src/rtl/bwe_weights.v",
    "build/rev04/src/rtl/bwe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fh_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fh_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bwe_tb",
    "files": [
      "build/rev04/src/tb/bwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=impulse",
      "+test=random +seed=1",
      "+test=random +seed=2 +sram_scramble_idle",
      "+test=registers +verilator+rand+reset+2",
      "+test=errors +clear +bad_writes",
      "+test=collisions",
      "+test=core_reset +reset_order +verilator+rand+reset+2",
      "+test=fh_reset +verilator+rand+reset+2",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=vectors"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/plan.rst",
  "model": "build/rev04/src/model/bwe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_r04.mk",
    "sdc": [
      "constraints/bwe_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_id",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
