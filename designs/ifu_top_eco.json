{
  "top": "ifu_top",
  "files": [
    "build/eco/src/rtl/ifu_pkg.sv",
    "build/eco/src/rtl/ifu_ahb_slave.sv",
    "build/eco/src/rtl/ifu_align_queue.sv",
    "build/eco/src/rtl/ifu_aligner.sv",
    "build/eco/src/rtl/ifu_clock_gate.sv",
    "build/eco/src/rtl/ifu_config_regs.sv",
    "build/eco/src/rtl/ifu_duplex_expander.sv",
    "build/eco/src/rtl/ifu_fetch_arbiter.sv",
    "build/eco/src/rtl/ifu_fetch_sequencer.sv",
    "build/eco/src/rtl/ifu_front.sv",
    "build/eco/src/rtl/ifu_issue_scheduler.sv",
    "build/eco/src/rtl/ifu_line_buffer.sv",
    "build/eco/src/rtl/ifu_line_sram.sv",
    "build/eco/src/rtl/ifu_loop_state.sv",
    "build/eco/src/rtl/ifu_packet_buffer.sv",
    "build/eco/src/rtl/ifu_packet_cache.sv",
    "build/eco/src/rtl/ifu_packet_select.sv",
    "build/eco/src/rtl/ifu_packet_sram.sv",
    "build/eco/src/rtl/ifu_redirect_input.sv",
    "build/eco/src/rtl/ifu_reset_sync.sv",
    "build/eco/src/rtl/ifu_slot_decoder.sv",
    "build/eco/src/rtl/ifu_sync.sv",
    "build/eco/src/rtl/ifu_tag_sram.sv",
    "build/eco/src/rtl/ifu_thread.sv",
    "build/eco/src/rtl/ifu_top.sv",
    "build/eco/src/rtl/ifu_top_round_robin.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifu_tb",
    "files": [
      "build/eco/src/tb/ifu_ref_model.sv",
      "build/eco/src/tb/ifu_tb_program.sv",
      "build/eco/src/tb/ifu_tb_env.sv",
      "build/eco/src/tb/ifu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=redirects",
      "+test=loops",
      "+test=loop_redirects",
      "+test=illegal",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset,fabric_reset",
      "+test=drop_bound",
      "+test=invalidate",
      "+test=four_word",
      "+test=cache_disable"
    ]
  },
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "ifu_thread"
  ],
  "flow": {
    "config": "flow/ifu_top/config.mk",
    "sdc": [
      "constraints/ifu_top.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "build/eco/src/tb/ifu_ref_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
