{
  "top": "rac",
  "files": [
    "rtl/rac.sv",
    "rtl/rac_async_fifo.sv",
    "rtl/rac_clock_gate.sv",
    "rtl/rac_cpl_table.sv",
    "rtl/rac_rec_store.sv",
    "rtl/rac_regs.sv",
    "rtl/rac_req_checker.sv",
    "rtl/rac_reset_sync.sv",
    "rtl/rac_ring_node.sv",
    "rtl/rac_rsp_checker.sv",
    "rtl/rac_seg_tracker.sv",
    "rtl/rac_sram_1r1w_128x64.sv",
    "rtl/rac_sram_sp_256x128.sv",
    "rtl/rac_sram_sp_64x256.sv",
    "rtl/rac_sync.sv",
    "rtl/rac_verdict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rac_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_64x256.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "model/rac_ref_pkg.sv",
      "tb/rac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=requests",
      "+test=responses",
      "+test=tracker",
      "+test=ring",
      "+test=storm",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rac_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rac_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gdps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Horv\u00e1th, Modelling and Synthesis of Digital Systems: Practical RTL Design",
      "Raska, Parameterisable Memory Controller Subsystem on FPGA"
    ]
  }
}
