{
  "top": "osb_top",
  "files": [
    "build/g1200/filler/rtl/common/osb_pkg.sv",
    "build/g1200/filler/rtl/common/osb_clock_gate.sv",
    "build/g1200/filler/rtl/common/osb_sram_256x128.sv",
    "build/g1200/filler/rtl/common/osb_sram_256x64.sv",
    "build/g1200/filler/rtl/common/osb_sync.sv",
    "build/g1200/filler/rtl/port/osb_bit_extractor.sv",
    "build/g1200/filler/rtl/port/osb_builder.sv",
    "build/g1200/filler/rtl/port/osb_cfg_regs.sv",
    "build/g1200/filler/rtl/port/osb_class_reader.sv",
    "build/g1200/filler/rtl/port/osb_context_store.sv",
    "build/g1200/filler/rtl/port/osb_down_classifier.sv",
    "build/g1200/filler/rtl/port/osb_drain.sv",
    "build/g1200/filler/rtl/port/osb_fetch.sv",
    "build/g1200/filler/rtl/port/osb_placement_writer.sv",
    "build/g1200/filler/rtl/port/osb_plc_buffer.sv",
    "build/g1200/filler/rtl/port/osb_pointer_encoder.sv",
    "build/g1200/filler/rtl/port/osb_port.sv",
    "build/g1200/filler/rtl/port/osb_queue.sv",
    "build/g1200/filler/rtl/port/osb_scanner.sv",
    "build/g1200/filler/rtl/port/osb_sequencer.sv",
    "build/g1200/filler/rtl/port/osb_zone_tracker.sv",
    "build/g1200/filler/rtl/top/osb_bch_encoder.sv",
    "build/g1200/filler/rtl/top/osb_credits.sv",
    "build/g1200/filler/rtl/top/osb_cw_ingress.sv",
    "build/g1200/filler/rtl/top/osb_cw_queue.sv",
    "build/g1200/filler/rtl/top/osb_fifo.sv",
    "build/g1200/filler/rtl/top/osb_pipe.sv",
    "build/g1200/filler/rtl/top/osb_plc.sv",
    "build/g1200/filler/rtl/top/osb_port_slice.sv",
    "build/g1200/filler/rtl/top/osb_regs_axi.sv",
    "build/g1200/filler/rtl/top/osb_regs_core.sv",
    "build/g1200/filler/rtl/top/osb_reset_strobe.sv",
    "build/g1200/filler/rtl/top/osb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "axi_clk",
      "period_ns": 1.666667,
      "target_ns": 1.666667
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
      "build/g1200/filler/tb/model/osb_model_pkg.sv",
      "build/g1200/filler/tb/osb_tb_pkg.sv",
      "build/g1200/filler/tb/osb_top_tb.sv"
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
    "config": "flow/osb_top_1200.mk",
    "sdc": [
      "constraints/osb_top_1200.func.sdc"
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
