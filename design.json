{
  "top": "sikkim_ddp",
  "files": [
    "rtl/ddp_sync.sv",
    "rtl/ddp_reset_sync.sv",
    "rtl/ddp_clock_gate.sv",
    "rtl/ddp_ingress_pkg.sv",
    "rtl/ddp_crc32c.sv",
    "rtl/ddp_crc32c_header.sv",
    "rtl/ddp_sram_ctx.sv",
    "rtl/ddp_rx_in.sv",
    "rtl/ddp_parser_locate.sv",
    "rtl/ddp_parser_check.sv",
    "rtl/ddp_parser_hunt.sv",
    "rtl/ddp_parser_rotate.sv",
    "rtl/ddp_parser.sv",
    "rtl/ddp_resync.sv",
    "rtl/ddp_ingress.sv",
    "rtl/ddp_sram_cmd.sv",
    "rtl/ddp_sram_sge.sv",
    "rtl/ddp_cmd_lookup.sv",
    "rtl/ddp_walker_fifo.sv",
    "rtl/ddp_walker_idle.sv",
    "rtl/ddp_walker_queues.sv",
    "rtl/ddp_sge_walker.sv",
    "rtl/ddp_tracker.sv",
    "rtl/ddp_writer_aw.sv",
    "rtl/ddp_writer_wdata.sv",
    "rtl/ddp_writer.sv",
    "rtl/ddp_placement.sv",
    "rtl/ddp_cmd_port.sv",
    "rtl/ddp_regs.sv",
    "rtl/ddp_ring_stop.sv",
    "rtl/sikkim_ddp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sikkim_ddp_tb",
    "files": [
      "tb/ddp_ref_model.sv",
      "tb/ddp_stimulus.sv",
      "tb/ddp_stream_driver.sv",
      "tb/ddp_command_driver.sv",
      "tb/ddp_resync_firmware.sv",
      "tb/ddp_host_model.sv",
      "tb/ddp_ring_master.sv",
      "tb/sikkim_ddp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=sustained",
      "+test=peak",
      "+test=interleave",
      "+test=walks",
      "+test=teardown",
      "+test=errors",
      "+test=host",
      "+test=resync",
      "+test=core_reset",
      "+test=ring",
      "+test=pdu_sizes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ddp_ref_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
