{
  "top": "osb_top",
  "files": [
    "build/filler/rtl/common/osb_pkg.sv",
    "build/filler/rtl/common/osb_clock_gate.sv",
    "build/filler/rtl/common/osb_sram_256x128.sv",
    "build/filler/rtl/common/osb_sram_256x64.sv",
    "build/filler/rtl/common/osb_sync.sv",
    "build/filler/rtl/port/osb_bit_extractor.sv",
    "build/filler/rtl/port/osb_builder.sv",
    "build/filler/rtl/port/osb_cfg_regs.sv",
    "build/filler/rtl/port/osb_class_reader.sv",
    "build/filler/rtl/port/osb_context_store.sv",
    "build/filler/rtl/port/osb_down_classifier.sv",
    "build/filler/rtl/port/osb_drain.sv",
    "build/filler/rtl/port/osb_fetch.sv",
    "build/filler/rtl/port/osb_placement_writer.sv",
    "build/filler/rtl/port/osb_plc_buffer.sv",
    "build/filler/rtl/port/osb_pointer_encoder.sv",
    "build/filler/rtl/port/osb_port.sv",
    "build/filler/rtl/port/osb_queue.sv",
    "build/filler/rtl/port/osb_scanner.sv",
    "build/filler/rtl/port/osb_sequencer.sv",
    "build/filler/rtl/port/osb_zone_tracker.sv",
    "build/filler/rtl/top/osb_bch_encoder.sv",
    "build/filler/rtl/top/osb_credits.sv",
    "build/filler/rtl/top/osb_cw_ingress.sv",
    "build/filler/rtl/top/osb_cw_queue.sv",
    "build/filler/rtl/top/osb_fifo.sv",
    "build/filler/rtl/top/osb_pipe.sv",
    "build/filler/rtl/top/osb_plc.sv",
    "build/filler/rtl/top/osb_port_slice.sv",
    "build/filler/rtl/top/osb_regs_axi.sv",
    "build/filler/rtl/top/osb_regs_core.sv",
    "build/filler/rtl/top/osb_reset_strobe.sv",
    "build/filler/rtl/top/osb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osb_top_tb",
    "files": [
      "build/filler/tb/model/osb_model_pkg.sv",
      "build/filler/tb/osb_tb_pkg.sv",
      "build/filler/tb/osb_top_tb.sv"
    ],
    "inc": [],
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
      "+test=races",
      "+test=filler"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "osb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/osb_top.mk",
    "sdc": [
      "constraints/osb_top.func.sdc"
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
