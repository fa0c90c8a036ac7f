{
  "top": "lsu_bank",
  "files": [
    "rtl/common/lsu_pkg.sv",
    "rtl/common/lsu_clock_gate.sv",
    "rtl/common/lsu_reset_clocked.sv",
    "rtl/common/lsu_reset_sync.sv",
    "rtl/common/lsu_sync.sv",
    "rtl/bank/lsu_bank.sv",
    "rtl/bank/lsu_bank_beat_queue.sv",
    "rtl/bank/lsu_bank_decomp.sv",
    "rtl/bank/lsu_bank_fetch.sv",
    "rtl/bank/lsu_bank_fill.sv",
    "rtl/bank/lsu_bank_in_buffer.sv",
    "rtl/bank/lsu_bank_intake.sv",
    "rtl/bank/lsu_bank_meta_cache.sv",
    "rtl/bank/lsu_bank_miss_queue.sv",
    "rtl/bank/lsu_bank_out_buffer.sv",
    "rtl/bank/lsu_bank_slot.sv",
    "rtl/bank/lsu_sram_line.sv",
    "rtl/bank/lsu_sram_meta.sv",
    "rtl/bank/lsu_sram_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsu_tb",
    "files": [
      "rtl/top/lsu_arb.sv",
      "rtl/top/lsu_bist.sv",
      "rtl/top/lsu_floorplan.sv",
      "rtl/top/lsu_queue.sv",
      "rtl/top/lsu_regs.sv",
      "rtl/top/lsu_req.sv",
      "rtl/top/lsu_reset.sv",
      "rtl/top/lsu_ring.sv",
      "rtl/top/lsu_stage.sv",
      "rtl/top/lsu_tap.sv",
      "rtl/top/lsu_top.sv",
      "rtl/top/lsu_xbar.sv",
      "model/lsu_model_pkg.sv",
      "tb/lsu_tb_pkg.sv",
      "tb/lsu_req_driver.sv",
      "tb/lsu_ret_monitor.sv",
      "tb/lsu_l1_responder.sv",
      "tb/lsu_ring_master.sv",
      "tb/lsu_jtag_driver.sv",
      "tb/lsu_port_checks.sv",
      "tb/lsu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=codes",
      "+test=patterns",
      "+test=core_reset",
      "+test=ring",
      "+test=tap +stitched_partitions",
      "+test=cold",
      "+test=bist_fault +fault_row=45 +fault_bit=17 +fault_macros=u_bank2.u_meta_cache.g_way[2],u_bank4.u_meta_cache.u_data,u_bank5.u_in_buffer,u_bank6.u_out_buffer.u_low,u_bank7.u_out_buffer.u_high",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lsu_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsu_bank.mk",
    "sdc": [
      "constraints/lsu_bank/func.sdc"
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
