{
  "top": "l2pc_slice",
  "files": [
    "build/g1200/rtl/l2pc_pkg.sv",
    "build/g1200/rtl/l2pc_sram_256x32.sv",
    "build/g1200/rtl/l2pc_data_array.sv",
    "build/g1200/rtl/l2pc_clock_gate.sv",
    "build/g1200/rtl/l2pc_miss_table.sv",
    "build/g1200/rtl/l2pc_rf_64x64.sv",
    "build/g1200/rtl/l2pc_rrip.sv",
    "build/g1200/rtl/l2pc_slice_fifo.sv",
    "build/g1200/rtl/l2pc_slice_retry.sv",
    "build/g1200/rtl/l2pc_slice_pipe.sv",
    "build/g1200/rtl/l2pc_slice_rsp.sv",
    "build/g1200/rtl/l2pc_sram_64x256.sv",
    "build/g1200/rtl/l2pc_tag_array.sv",
    "build/g1200/rtl/l2pc_writeback.sv",
    "build/g1200/rtl/l2pc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": null,
  "bench": {
    "top": "l2pc_tb",
    "files": [
      "build/g1200/rtl/l2pc_top_arbiter.sv",
      "build/g1200/rtl/l2pc_top_delay.sv",
      "build/g1200/rtl/l2pc_top_pipe.sv",
      "build/g1200/rtl/l2pc_top_wb_node.sv",
      "build/g1200/rtl/l2pc_dram_port.sv",
      "build/g1200/rtl/l2pc_merge.sv",
      "build/g1200/rtl/l2pc_policy.sv",
      "build/g1200/rtl/l2pc_port_in.sv",
      "build/g1200/rtl/l2pc_sync.sv",
      "build/g1200/rtl/l2pc_reg_bridge.sv",
      "build/g1200/rtl/l2pc_regs.sv",
      "build/g1200/rtl/l2pc_reset_sync.sv",
      "build/g1200/rtl/l2pc_router.sv",
      "build/g1200/rtl/l2pc_top.sv",
      "build/g1200/tb/l2pc_ref_model.sv",
      "build/g1200/tb/l2pc_dram_model.sv",
      "build/g1200/tb/l2pc_reg_driver.sv",
      "build/g1200/tb/l2pc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=miss_saturation",
      "+test=sequential",
      "+test=retry",
      "+test=fill_slots",
      "+test=errors",
      "+test=flush",
      "+test=resets",
      "+test=registers",
      "+test=replacement",
      "+test=write_errors"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "build/g1200/tb/l2pc_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/g1200/l2pc_slice_clock.sdc",
      "constraints/l2pc_slice_func.sdc",
      "constraints/g1200/l2pc_slice_io.sdc"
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
