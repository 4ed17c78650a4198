{
  "top": "cdr_partition",
  "files": [
    "rtl/cdr_pkg.sv",
    "rtl/tmr_register.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/cdr_phase_detector.sv",
    "rtl/cdr_loop_filter.sv",
    "rtl/cdr_phase_pick.sv",
    "rtl/cdr_lock_detector.sv",
    "rtl/cdr_comma_align.sv",
    "rtl/cdr_decoder_8b10b.sv",
    "rtl/cdr_elastic_buffer.sv",
    "rtl/cdr_lane.sv",
    "rtl/cdr_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cdr_top_tb",
    "files": [
      "rtl/cdr_top_pkg.sv",
      "rtl/sync_2ff.sv",
      "rtl/sram_2p_256x32.sv",
      "rtl/cdr_deskew.sv",
      "rtl/cdr_frame_trailer.sv",
      "rtl/cdr_frame_builder.sv",
      "rtl/cdr_uplink_fifo.sv",
      "rtl/cdr_apb_regs.sv",
      "rtl/cdr_error_counters.sv",
      "rtl/cdr_top.sv",
      "tb/cdr_tb_pkg.sv",
      "tb/cdr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=align",
      "+test=errors",
      "+test=skew",
      "+test=burst_end",
      "+test=backpressure",
      "+test=apb",
      "+test=resets",
      "+test=faults",
      "+test=lanes",
      "+test=lock_seeds"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cdr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cdr_partition/config.mk",
    "sdc": [
      "constraints/cdr_partition.func.sdc"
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
