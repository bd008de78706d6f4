{
  "top": "ccb",
  "files": [
    "rtl/ccb_pkg.sv",
    "rtl/ccb_apb.sv",
    "rtl/ccb_atomic.sv",
    "rtl/ccb_clock_gate.sv",
    "rtl/ccb_core_regs.sv",
    "rtl/ccb_dir_bank.sv",
    "rtl/ccb_dir_ram.sv",
    "rtl/ccb_directory.sv",
    "rtl/ccb_evict_filter.sv",
    "rtl/ccb_egress.sv",
    "rtl/ccb_egress_ack_queue.sv",
    "rtl/ccb_egress_former.sv",
    "rtl/ccb_egress_header_queue.sv",
    "rtl/ccb_egress_sector_queue.sv",
    "rtl/ccb_egress_streamer.sv",
    "rtl/ccb_ingress.sv",
    "rtl/ccb_ingress_alloc.sv",
    "rtl/ccb_ingress_buffer.sv",
    "rtl/ccb_ingress_parse.sv",
    "rtl/ccb_inv_tracker.sv",
    "rtl/ccb_merge_ram.sv",
    "rtl/ccb_notify_order.sv",
    "rtl/ccb_port_in.sv",
    "rtl/ccb_port_out.sv",
    "rtl/ccb_req_tracker.sv",
    "rtl/ccb_request_path.sv",
    "rtl/ccb_reset_sync.sv",
    "rtl/ccb_response_path.sv",
    "rtl/ccb_sync.sv",
    "rtl/ccb_tracker_ram.sv",
    "rtl/d2d_phy.sv",
    "rtl/ccb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccb_tb",
    "files": [
      "tb/ccb_tb_pkg.sv",
      "model/ccb_model.sv",
      "model/ccb_far_link.sv",
      "model/ccb_far_l2.sv",
      "model/ccb_local_l2.sv",
      "tb/d2d_phy_model.sv",
      "model/ccb_far_die.sv",
      "model/ccb_requester_l2.sv",
      "model/ccb_home_l2.sv",
      "tb/ccb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,evict_during_read,evict_at_completion",
      "+test=collide",
      "+test=atomic",
      "+test=backpressure",
      "+test=directory",
      "+test=packing",
      "+test=apb,tracker_refill",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=far_reset",
      "+test=collide +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccb_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "d2d_phy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ccb/config.mk",
    "sdc": [
      "constraints/ccb_func.sdc"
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
