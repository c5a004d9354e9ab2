{
  "top": "rap_top",
  "files": [
    "rtl/rap_pkg.sv",
    "rtl/rap_arbiter.sv",
    "rtl/rap_clock_control.sv",
    "rtl/rap_clock_gate.sv",
    "rtl/rap_clock_mux.sv",
    "rtl/rap_egress.sv",
    "rtl/rap_fanout.sv",
    "rtl/rap_find_first.sv",
    "rtl/rap_gray_pointer.sv",
    "rtl/rap_inv_seq.sv",
    "rtl/rap_lookup.sv",
    "rtl/rap_lookup_pair.sv",
    "rtl/rap_pipeline.sv",
    "rtl/rap_port.sv",
    "rtl/rap_port_regs.sv",
    "rtl/rap_regfile_64x64.sv",
    "rtl/rap_remote.sv",
    "rtl/rap_remote_issue.sv",
    "rtl/rap_remote_reset.sv",
    "rtl/rap_req_queue.sv",
    "rtl/rap_reset_sync.sv",
    "rtl/rap_retry.sv",
    "rtl/rap_return_buffer.sv",
    "rtl/rap_ring_node.sv",
    "rtl/rap_set_images.sv",
    "rtl/rap_sram_256x32.sv",
    "rtl/rap_sram_64x256.sv",
    "rtl/rap_sync.sv",
    "rtl/rap_top.sv",
    "rtl/rap_top_regs.sv",
    "rtl/rap_tracker.sv",
    "rtl/rap_waiters.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_px",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_d2d",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_px_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_d2d_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rap_tb",
    "files": [
      "tb/rap_tb_pkg.sv",
      "tb/rap_mesh_stop.sv",
      "tb/rap_remote_home.sv",
      "tb/rap_ring_ctrl.sv",
      "tb/rap_ref_model.sv",
      "tb/rap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=1",
      "+test=merge_claim +seed=1",
      "+test=inv_order +seed=1",
      "+test=reissue +seed=1",
      "+test=full_set_retry +seed=1",
      "+test=credits_zero +seed=1",
      "+test=idle_wake +seed=1",
      "+test=reset_px +seed=1",
      "+test=reset_d2d +seed=1",
      "+test=reset_ring +seed=1",
      "+test=ring_access +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rap_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "rap_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rap_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_remote_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
