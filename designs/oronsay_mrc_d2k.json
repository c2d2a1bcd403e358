{
  "top": "oronsay_mrc",
  "files": [
    "rtl/mrc_pkg.sv",
    "rtl/mrc_sync.sv",
    "rtl/mrc_clock_gate.sv",
    "rtl/mrc_clock_mux.sv",
    "rtl/mrc_sram_2p.sv",
    "rtl/mrc_sram_1p256x32.sv",
    "rtl/chan_correlator.sv",
    "rtl/chan_marker_stats.sv",
    "rtl/chan_delay_buffer.sv",
    "rtl/chan_weighting.sv",
    "rtl/mrc_chan.sv",
    "rtl/mrc_reset_sync.sv",
    "rtl/mrc_clock_gen.sv",
    "rtl/mrc_align_ctrl.sv",
    "rtl/mrc_weight_engine.sv",
    "rtl/mrc_combiner.sv",
    "rtl/mrc_output_buffer.sv",
    "rtl/mrc_ahb_regs.sv",
    "rtl/oronsay_mrc.sv"
  ],
  "inc": [],
  "defines": [
    "MRC_D2K"
  ],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.667,
      "target_ns": 6.667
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
    "top": "oronsay_mrc_d2k_tb",
    "files": [
      "tb/oronsay_mrc_d2k_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=lock,false_lock_first",
      "+test=fade",
      "+test=markers",
      "+test=reset_smp,scan_mid_frame +seed=11",
      "+test=reset_copy +seed=12",
      "+test=reset_ahb +seed=13",
      "+test=reset_both +seed=14",
      "+test=ahb +seed=15",
      "+test=weight_hold,hold_edge +seed=16",
      "+test=weight_hold_reset +seed=17"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mrc_model.py",
  "macros": [
    "mrc_chan",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/oronsay_mrc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_per_kcycle",
    "claimed": 4000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
