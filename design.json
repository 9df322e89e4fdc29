{
  "top": "xpic",
  "files": [
    "rtl/xpic_sync.sv",
    "rtl/xpic_reset_sync.sv",
    "rtl/xpic_clock_gate.sv",
    "rtl/xpic_triple.sv",
    "rtl/xpic_sram_256x48.sv",
    "rtl/xpic_sram_256x32.sv",
    "rtl/xpic_intake.sv",
    "rtl/xpic_scheduler.sv",
    "rtl/xpic_deskew.sv",
    "rtl/xpic_tap_line.sv",
    "rtl/xpic_cmac_lane.sv",
    "rtl/xpic_butterfly.sv",
    "rtl/xpic_coeff_bank.sv",
    "rtl/xpic_sine_table.sv",
    "rtl/xpic_carrier.sv",
    "rtl/xpic_update_lane.sv",
    "rtl/xpic_coeff_write.sv",
    "rtl/xpic_lms_update.sv",
    "rtl/xpic_regressor_history.sv",
    "rtl/xpic_frame_tracker.sv",
    "rtl/xpic_reference_memory.sv",
    "rtl/xpic_output_buffer.sv",
    "rtl/xpic_ring_node.sv",
    "rtl/xpic_core_regs.sv",
    "rtl/xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "xpic_tb",
    "files": [
      "tb/xpic_tb_pkg.sv",
      "tb/xpic_ring_master.sv",
      "tb/xpic_fe_driver.sv",
      "tb/xpic_dec_sink.sv",
      "tb/xpic_link_checks.sv",
      "tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pulses",
      "+test=pilot_gaps",
      "+test=skew",
      "+test=frame_loss +then=relock,burst,phase_45,stale_hit",
      "+test=decision +then=saturation,carrier_drift,phase_180",
      "+test=resets_ring +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets_core +verilator+rand+reset+2 +verilator+seed+8",
      "+test=resets_both +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_reference +verilator+rand+reset+2 +verilator+seed+10",
      "+test=inject"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}