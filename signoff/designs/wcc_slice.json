{
  "top": "wcc_slice",
  "files": [
    "rtl/common/wcc_pkg.sv",
    "rtl/common/wcc_check_arm.sv",
    "rtl/common/wcc_clock_gate.sv",
    "rtl/common/wcc_sram_bank.sv",
    "rtl/slice/wcc_slice.sv",
    "rtl/slice/wcc_slice_bist.sv",
    "rtl/slice/wcc_slice_cam.sv",
    "rtl/slice/wcc_slice_egress.sv",
    "rtl/slice/wcc_slice_granule.sv",
    "rtl/slice/wcc_slice_oldest.sv",
    "rtl/slice/wcc_slice_pipe.sv",
    "rtl/slice/wcc_slice_skid.sv",
    "rtl/slice/wcc_slice_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wcc_tb",
    "files": [
      "rtl/top/wcc_egress_hop.sv",
      "rtl/top/wcc_egress_port.sv",
      "rtl/top/wcc_inflight_table.sv",
      "rtl/top/wcc_ingress.sv",
      "rtl/top/wcc_mbist_ctrl.sv",
      "rtl/top/wcc_reset_ctrl.sv",
      "rtl/top/wcc_skid_buffer.sv",
      "rtl/top/wcc_slot_alloc.sv",
      "rtl/top/wcc_snoop.sv",
      "rtl/top/wcc_spine_hop.sv",
      "rtl/top/wcc_top.sv",
      "rtl/top/wcc_write_arbiter.sv",
      "tb/fakeram_256x128.sv",
      "tb/wcc_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=raster",
      "+test=partial",
      "+test=snoop",
      "+test=snoop_order",
      "+test=evict",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=mbist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wcc_slice/config.mk",
    "sdc": [
      "constraints/wcc_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_granules_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
