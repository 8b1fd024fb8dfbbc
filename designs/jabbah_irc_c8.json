{
  "top": "jabbah_irc_c8",
  "files": [
    "rtl/irc_clock_gate.sv",
    "rtl/irc_sync.sv",
    "rtl/irc_reset_sync.sv",
    "rtl/irc_counter.sv",
    "rtl/sram512/irc_sram_dp.sv",
    "rtl/sram512/irc_sram_sp.sv",
    "rtl/irc_pilot_map.sv",
    "rtl/irc_cov_est.sv",
    "rtl/irc_weight.sv",
    "rtl/irc_demap.sv",
    "rtl/irc_combiner.sv",
    "rtl/irc_chan_est.sv",
    "rtl/irc_pass_sched.sv",
    "rtl/irc_lane.sv",
    "rtl/irc_ahb_regs.sv",
    "rtl/irc_llr_out.sv",
    "rtl/irc_tone_in.sv",
    "rtl/irc_collision.sv",
    "rtl/irc_channel_fifo.sv",
    "rtl/irc_pass_tracker.sv",
    "rtl/irc_pass_queue.sv",
    "rtl/jabbah_irc.sv"
  ],
  "inc": [],
  "defines": [
    "IRC_C8=1"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.928,
      "target_ns": 8.928
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "jabbah_irc_c8_tb",
    "files": [
      "tb/jabbah_irc_c8_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/c8"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=qpsk2",
      "+test=qpsk4",
      "+test=mixed",
      "+test=burst",
      "+test=backpressure",
      "+test=contract",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_both",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/irc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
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
