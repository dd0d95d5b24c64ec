{
  "top": "bpu",
  "files": [
    "build/b0/rtl/bpu_pkg.sv",
    "build/b0/rtl/bpu.sv",
    "build/b0/rtl/bpu_ahb.sv",
    "build/b0/rtl/bpu_btb.sv",
    "build/b0/rtl/bpu_commit.sv",
    "build/b0/rtl/bpu_core.sv",
    "build/b0/rtl/bpu_csr.sv",
    "build/b0/rtl/bpu_event_counter.sv",
    "build/b0/rtl/bpu_history.sv",
    "build/b0/rtl/bpu_increment.sv",
    "build/b0/rtl/bpu_indirect.sv",
    "build/b0/rtl/bpu_l0.sv",
    "build/b0/rtl/bpu_next_block.sv",
    "build/b0/rtl/bpu_predict.sv",
    "build/b0/rtl/bpu_queue.sv",
    "build/b0/rtl/bpu_ras.sv",
    "build/b0/rtl/bpu_redirect.sv",
    "build/b0/rtl/bpu_refill.sv",
    "build/b0/rtl/bpu_table_port.sv",
    "build/b0/rtl/clock_gate.sv",
    "build/b0/rtl/nor3_cell.sv",
    "build/b0/rtl/regfile_32x46.sv",
    "build/b0/rtl/reset_sync.sv",
    "build/b0/rtl/sram_256x64.sv",
    "build/b0/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "build/b0/model/*.sv",
      "build/b0/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=redirects +seed=2",
      "+test=queue +seed=3",
      "+test=ahb +seed=4",
      "+test=core_reset +seed=5",
      "+test=fabric_reset +seed=6 +verilator+rand+reset+1",
      "+test=refill +seed=7",
      "+test=directed +seed=8",
      "+test=enables +seed=9",
      "+test=core_reset +seed=2",
      "+test=directed +seed=4",
      "+test=end_redirect +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b0/model/bpu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lost_predict_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
