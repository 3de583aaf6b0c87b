{
  "top": "mxu_seq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_divider.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/inst_queue.sv",
    "rtl/inst_decoder.sv",
    "rtl/scoreboard.sv",
    "rtl/ub_ctrl.sv",
    "rtl/issue_unit.sv",
    "rtl/weight_slice.sv",
    "rtl/weight_fifo.sv",
    "rtl/array_out.sv",
    "rtl/csr_axil.sv",
    "rtl/csr_regs.sv",
    "rtl/mxu_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.15,
      "target_ns": 1.15
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_seq_tb",
    "files": [
      "tb/mxu_seq_tb_pkg.sv",
      "tb/weight_source.sv",
      "tb/array_model.sv",
      "tb/ub_model.sv",
      "tb/mxu_seq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=preload",
      "+test=hazards",
      "+test=errors",
      "+test=prefetch",
      "+test=review",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=reset_both",
      "+test=csr",
      "+test=random1",
      "+test=random2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_seq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mxu_seq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_stream_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
