{
  "top": "comber_ppe",
  "files": [
    "rtl/ppe_pkg.sv",
    "rtl/common/ppe_clock_gate.sv",
    "rtl/common/ppe_reset_sync.sv",
    "rtl/common/ppe_sram_line.sv",
    "rtl/common/ppe_sram_tag.sv",
    "rtl/common/ppe_sram_vec.sv",
    "rtl/common/ppe_sync.sv",
    "rtl/slice/ppe_cfg.sv",
    "rtl/slice/ppe_cmd_unit.sv",
    "rtl/slice/ppe_decomp.sv",
    "rtl/slice/ppe_decomp_lane.sv",
    "rtl/slice/ppe_index_ctrl.sv",
    "rtl/slice/ppe_ingress.sv",
    "rtl/slice/ppe_line_buffer.sv",
    "rtl/slice/ppe_lookup.sv",
    "rtl/slice/ppe_promo.sv",
    "rtl/slice/ppe_put.sv",
    "rtl/slice/ppe_rd_port.sv",
    "rtl/slice/ppe_slice.sv",
    "rtl/slice/ppe_slice_data.sv",
    "rtl/slice/ppe_wdata_port.sv",
    "rtl/slice/ppe_window.sv",
    "rtl/spine/ppe_apb_slave.sv",
    "rtl/spine/ppe_host_port.sv",
    "rtl/spine/ppe_host_queue.sv",
    "rtl/spine/ppe_pair_stage.sv",
    "rtl/spine/ppe_read_grant.sv",
    "rtl/spine/ppe_read_merge.sv",
    "rtl/spine/ppe_regs.sv",
    "rtl/spine/ppe_router.sv",
    "rtl/spine/ppe_sensor_if.sv",
    "rtl/spine/ppe_spine.sv",
    "rtl/spine/tv_sensor.sv",
    "rtl/comber_ppe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "comber_ppe_tb",
    "files": [
      "models/tv_sensor_stim_pkg.sv",
      "tb/ppe_tb_pkg.sv",
      "tb/ppe_host_model.sv",
      "tb/ppe_mem_model.sv",
      "tb/ppe_apb_master.sv",
      "tb/comber_ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slice_rate",
      "+test=decompress",
      "+test=promote",
      "+test=miss",
      "+test=table",
      "+test=flush +then=flush_queued",
      "+test=backpressure",
      "+test=registers +then=enable_owed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ppe_tb_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_64x256",
    "tv_sensor",
    "ppe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/comber_ppe/config.mk",
    "sdc": [
      "constraints/comber_ppe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
