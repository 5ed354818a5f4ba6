{
  "top": "ppe_slice",
  "files": [
    "rtl/ppe_pkg.sv",
    "rtl/common/ppe_sram_line.sv",
    "rtl/common/ppe_sram_tag.sv",
    "rtl/common/ppe_sram_vec.sv",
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
    "rtl/slice/ppe_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "comber_ppe_tb",
    "files": [
      "rtl/common/ppe_clock_gate.sv",
      "rtl/common/ppe_reset_sync.sv",
      "rtl/common/ppe_sync.sv",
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
      "rtl/comber_ppe.sv",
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ppe_tb_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppe_slice/config.mk",
    "sdc": [
      "constraints/ppe_slice.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
