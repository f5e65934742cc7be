{
  "top": "lqm_slice",
  "files": [
    "rtl/lqm_pkg.sv",
    "rtl/lqm_sram_128x64.sv",
    "rtl/lqm_clock_gate.sv",
    "rtl/lqm_slice.sv",
    "rtl/lqm_slice_pipe.sv",
    "rtl/lqm_slice_req_queue.sv",
    "rtl/lqm_slice_rsp_queue.sv",
    "rtl/lqm_slice_waiter_alloc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lqm_tb",
    "files": [
      "rtl/lqm_apb_regs.sv",
      "rtl/lqm_cdc.sv",
      "rtl/lqm_core_control.sv",
      "rtl/lqm_egress.sv",
      "rtl/lqm_error_counter.sv",
      "rtl/lqm_hash.sv",
      "rtl/lqm_ingress.sv",
      "rtl/lqm_landing_buffer.sv",
      "rtl/lqm_req_xbar.sv",
      "rtl/lqm_reset_sync.sv",
      "rtl/lqm_rsp_xbar.sv",
      "rtl/lqm_sync.sv",
      "rtl/lqm_top.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/lqm_tb_pkg.sv",
      "tb/lqm_ref_model.sv",
      "tb/lqm_slice_ports.sv",
      "tb/lqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=contend +seed=3",
      "+test=busy",
      "+test=config",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_sweep +seed=4",
      "+test=activation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lqm_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lqm_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
