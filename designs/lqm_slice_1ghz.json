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
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/lqm_top_fix/src/rtl/lqm_apb_regs.sv",
      "build/lqm_top_fix/src/rtl/lqm_cdc.sv",
      "build/lqm_top_fix/src/rtl/lqm_core_control.sv",
      "build/lqm_top_fix/src/rtl/lqm_egress.sv",
      "build/lqm_top_fix/src/rtl/lqm_error_counter.sv",
      "build/lqm_top_fix/src/rtl/lqm_hash.sv",
      "build/lqm_top_fix/src/rtl/lqm_ingress.sv",
      "build/lqm_top_fix/src/rtl/lqm_landing_buffer.sv",
      "build/lqm_top_fix/src/rtl/lqm_req_xbar.sv",
      "build/lqm_top_fix/src/rtl/lqm_reset_sync.sv",
      "build/lqm_top_fix/src/rtl/lqm_rsp_xbar.sv",
      "build/lqm_top_fix/src/rtl/lqm_sync.sv",
      "build/lqm_top_fix/src/rtl/lqm_top.sv",
      "build/lqm_top_fix/src/tb/models/fakeregfile_128x64.sv",
      "build/lqm_top_fix/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/lqm_top_fix/src/tb/lqm_tb_pkg.sv",
      "build/lqm_top_fix/src/tb/lqm_ref_model.sv",
      "build/lqm_top_fix/src/tb/lqm_slice_ports.sv",
      "build/lqm_top_fix/src/tb/lqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +period_ns=1.000",
      "+test=directed +period_ns=1.000",
      "+test=random +seed=1 +period_ns=1.000",
      "+test=contend +seed=3 +period_ns=1.000",
      "+test=busy +period_ns=1.000",
      "+test=config +period_ns=1.000",
      "+test=reset_core +period_ns=1.000",
      "+test=reset_apb +period_ns=1.000",
      "+test=reset_sweep +seed=4 +period_ns=1.000",
      "+test=disabled_try +period_ns=1.000",
      "+test=disabled_traffic +seed=5 +period_ns=1.000",
      "+test=activation +period_ns=1.000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lqm_top_fix/src/tb/lqm_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lqm_slice_1ghz.sdc"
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
