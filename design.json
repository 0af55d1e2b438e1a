{
  "top": "winch_csa",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1rw_256x32.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/skid_buffer.sv",
    "rtl/cmd_intake.sv",
    "rtl/range_walker.sv",
    "rtl/issue_stage.sv",
    "rtl/channel_queues.sv",
    "rtl/return_port.sv",
    "rtl/subop_bank.sv",
    "rtl/return_xbar.sv",
    "rtl/counter_bank.sv",
    "rtl/completion_queue.sv",
    "rtl/csr_axil.sv",
    "rtl/winch_csa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "winch_csa_tb",
    "files": [
      "tb/channel_sequencer.sv",
      "tb/axil_master.sv",
      "tb/winch_csa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/traces"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=spurious",
      "+test=length",
      "+test=full",
      "+test=one_bank",
      "+test=split_tags",
      "+test=axi_regs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reuse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/winch_csa_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/winch_csa_1ghz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
