{
  "top": "bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu.sv",
    "rtl/bpu_ahb.sv",
    "rtl/bpu_btb.sv",
    "rtl/bpu_commit.sv",
    "rtl/bpu_core.sv",
    "rtl/bpu_csr.sv",
    "rtl/bpu_event_counter.sv",
    "rtl/bpu_history.sv",
    "rtl/bpu_increment.sv",
    "rtl/bpu_indirect.sv",
    "rtl/bpu_l0.sv",
    "rtl/bpu_next_block.sv",
    "rtl/bpu_predict.sv",
    "rtl/bpu_queue.sv",
    "rtl/bpu_ras.sv",
    "rtl/bpu_redirect.sv",
    "rtl/bpu_refill.sv",
    "rtl/bpu_table_port.sv",
    "rtl/clock_gate.sv",
    "rtl/nor3_cell.sv",
    "rtl/regfile_32x46.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv"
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
      "model/*.sv",
      "tb/*.sv"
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
  "model": "model/bpu_model.sv",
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
