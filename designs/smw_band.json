{
  "top": "smw_band",
  "files": [
    "rtl/smw_pkg.sv",
    "rtl/smw_band.sv",
    "rtl/smw_band_input.sv",
    "rtl/smw_aligner.sv",
    "rtl/smw_write_assembler.sv",
    "rtl/smw_ring.sv",
    "rtl/smw_bank_scheduler.sv",
    "rtl/smw_pending_table.sv",
    "rtl/smw_link_tx.sv",
    "rtl/smw_band_regs.sv",
    "rtl/smw_sram.sv",
    "rtl/smw_clock_gate.sv"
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
    "top": "smw_tb",
    "files": [
      "rtl/smw_top.sv",
      "rtl/smw_axil_slave.sv",
      "rtl/smw_reg_bridge.sv",
      "rtl/smw_top_regs.sv",
      "rtl/smw_trigger_in.sv",
      "rtl/smw_timestamp.sv",
      "rtl/smw_desc_queue.sv",
      "rtl/smw_read_issuer.sv",
      "rtl/smw_link_rx.sv",
      "rtl/smw_stitcher.sv",
      "rtl/smw_port_buffer.sv",
      "rtl/smw_root_gates.sv",
      "rtl/smw_reset_sync.sv",
      "rtl/smw_ready_sync.sv",
      "rtl/smw_sync.sv",
      "tb/smw_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_band0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=latency",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=backpressure",
      "+test=status",
      "+test=burst",
      "+test=phases",
      "+test=config",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/smw_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/smw_band/flow.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
