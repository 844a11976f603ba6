{
  "top": "ifu_thread",
  "files": [
    "rtl/ifu_pkg.sv",
    "rtl/ifu_align_queue.sv",
    "rtl/ifu_aligner.sv",
    "rtl/ifu_clock_gate.sv",
    "rtl/ifu_duplex_expander.sv",
    "rtl/ifu_fetch_sequencer.sv",
    "rtl/ifu_front.sv",
    "rtl/ifu_loop_state.sv",
    "rtl/ifu_packet_buffer.sv",
    "rtl/ifu_packet_cache.sv",
    "rtl/ifu_packet_select.sv",
    "rtl/ifu_packet_sram.sv",
    "rtl/ifu_slot_decoder.sv",
    "rtl/ifu_tag_sram.sv",
    "rtl/ifu_thread.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ifu_tb",
    "files": [
      "rtl/ifu_ahb_slave.sv",
      "rtl/ifu_config_regs.sv",
      "rtl/ifu_fetch_arbiter.sv",
      "rtl/ifu_issue_scheduler.sv",
      "rtl/ifu_line_buffer.sv",
      "rtl/ifu_line_sram.sv",
      "rtl/ifu_redirect_input.sv",
      "rtl/ifu_reset_sync.sv",
      "rtl/ifu_sync.sv",
      "rtl/ifu_top.sv",
      "rtl/ifu_top_round_robin.sv",
      "tb/ifu_ref_model.sv",
      "tb/ifu_tb_program.sv",
      "tb/ifu_tb_env.sv",
      "tb/ifu_tb.sv"
    ],
    "instance": "dut.u_thread0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=redirects",
      "+test=loops,redirect_turns,issue_rhythm",
      "+test=loop_redirects",
      "+test=illegal",
      "+test=backpressure,delivery_turns",
      "+test=registers",
      "+test=core_reset,fabric_reset,reset_in_wait",
      "+test=drop_bound,miss_bound,fetch_turns,straight_miss",
      "+test=invalidate",
      "+test=four_word",
      "+test=cache_disable"
    ]
  },
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "flow": {
    "config": "flow/ifu_thread/config.mk",
    "sdc": [
      "constraints/ifu_thread.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "tb/ifu_ref_model.sv",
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