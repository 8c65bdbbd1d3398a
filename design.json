{
  "top": "jerboa_fa",
  "files": [
    "rtl/jfa_pkg.sv",
    "rtl/jfa_clock_gate.sv",
    "rtl/jfa_clock_mux.sv",
    "rtl/jfa_clock_buffer.sv",
    "rtl/jfa_sync.sv",
    "rtl/jfa_reset_sync.sv",
    "rtl/jfa_clock_root.sv",
    "rtl/jfa_domain_control.sv",
    "rtl/jfa_shadow.sv",
    "rtl/jfa_link_lane.sv",
    "rtl/jfa_tag_queue.sv",
    "rtl/jfa_fifo_reader.sv",
    "rtl/jfa_fifo_sram.sv",
    "rtl/jfa_aligner.sv",
    "rtl/jfa_status.sv",
    "rtl/jfa_merge_lane.sv",
    "rtl/jfa_packer.sv",
    "rtl/jfa_regs.sv",
    "rtl/jfa_mbist.sv",
    "rtl/jfa_test_clocks.sv",
    "rtl/jerboa_fa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_link",
      "period_ns": 52.083,
      "target_ns": 52.083
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jfa_tb",
    "files": [
      "model/jfa_model.sv",
      "tb/jfa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=shift_random",
      "+test=basic+acquire_timeout",
      "+test=skew+acquire_late",
      "+test=errors+crc_depth",
      "+test=pause",
      "+test=backpressure+pause_stall",
      "+test=resets+link_reset_tags +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+12",
      "+test=bist+resync_crc",
      "+test=bist_late+acquire_skew",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/jfa_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jerboa_fa.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
