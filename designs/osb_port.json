{
  "top": "osb_port",
  "files": [
    "rtl/common/osb_pkg.sv",
    "rtl/common/osb_clock_gate.sv",
    "rtl/common/osb_sram_256x128.sv",
    "rtl/common/osb_sram_256x64.sv",
    "rtl/common/osb_sync.sv",
    "rtl/port/osb_bit_extractor.sv",
    "rtl/port/osb_builder.sv",
    "rtl/port/osb_cfg_regs.sv",
    "rtl/port/osb_class_reader.sv",
    "rtl/port/osb_context_store.sv",
    "rtl/port/osb_down_classifier.sv",
    "rtl/port/osb_drain.sv",
    "rtl/port/osb_fetch.sv",
    "rtl/port/osb_placement_writer.sv",
    "rtl/port/osb_plc_buffer.sv",
    "rtl/port/osb_pointer_encoder.sv",
    "rtl/port/osb_port.sv",
    "rtl/port/osb_queue.sv",
    "rtl/port/osb_scanner.sv",
    "rtl/port/osb_sequencer.sv",
    "rtl/port/osb_zone_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "osb_top_tb",
    "files": [
      "rtl/top/osb_bch_encoder.sv",
      "rtl/top/osb_credits.sv",
      "rtl/top/osb_cw_ingress.sv",
      "rtl/top/osb_cw_queue.sv",
      "rtl/top/osb_fifo.sv",
      "rtl/top/osb_pipe.sv",
      "rtl/top/osb_plc.sv",
      "rtl/top/osb_port_slice.sv",
      "rtl/top/osb_regs_axi.sv",
      "rtl/top/osb_regs_core.sv",
      "rtl/top/osb_reset_strobe.sv",
      "rtl/top/osb_top.sv",
      "tb/model/osb_model_pkg.sv",
      "tb/osb_tb_pkg.sv",
      "tb/osb_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=content",
      "+test=flow",
      "+test=plc",
      "+test=overrun",
      "+test=registers",
      "+test=contexts",
      "+test=races"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/osb_port.mk",
    "sdc": [
      "constraints/osb_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
