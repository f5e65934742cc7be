{
  "top": "lqm_top",
  "files": [
    "build/lqm_top_fix/src/rtl/lqm_pkg.sv",
    "build/lqm_top_fix/src/rtl/lqm_apb_regs.sv",
    "build/lqm_top_fix/src/rtl/lqm_cdc.sv",
    "build/lqm_top_fix/src/rtl/lqm_clock_gate.sv",
    "build/lqm_top_fix/src/rtl/lqm_core_control.sv",
    "build/lqm_top_fix/src/rtl/lqm_egress.sv",
    "build/lqm_top_fix/src/rtl/lqm_error_counter.sv",
    "build/lqm_top_fix/src/rtl/lqm_hash.sv",
    "build/lqm_top_fix/src/rtl/lqm_ingress.sv",
    "build/lqm_top_fix/src/rtl/lqm_landing_buffer.sv",
    "build/lqm_top_fix/src/rtl/lqm_req_xbar.sv",
    "build/lqm_top_fix/src/rtl/lqm_reset_sync.sv",
    "build/lqm_top_fix/src/rtl/lqm_rsp_xbar.sv",
    "build/lqm_top_fix/src/rtl/lqm_slice.sv",
    "build/lqm_top_fix/src/rtl/lqm_slice_pipe.sv",
    "build/lqm_top_fix/src/rtl/lqm_slice_req_queue.sv",
    "build/lqm_top_fix/src/rtl/lqm_slice_rsp_queue.sv",
    "build/lqm_top_fix/src/rtl/lqm_slice_waiter_alloc.sv",
    "build/lqm_top_fix/src/rtl/lqm_sram_128x64.sv",
    "build/lqm_top_fix/src/rtl/lqm_sync.sv",
    "build/lqm_top_fix/src/rtl/lqm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lqm_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=contend +seed=3",
      "+test=busy",
      "+test=config",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_sweep +seed=4",
      "+test=disabled_try",
      "+test=disabled_traffic +seed=5",
      "+test=activation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lqm_top_fix/src/tb/lqm_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "lqm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lqm_top.sdc"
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
