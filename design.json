{
  "top": "kencur_dfe",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_output_mux.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/pad_supply.sv",
    "rtl/sram_collar.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/gray_fifo.sv",
    "rtl/pn_sequence.sv",
    "rtl/acquisition.sv",
    "rtl/adc_capture.sv",
    "rtl/branch_combiner.sv",
    "rtl/branch_delay.sv",
    "rtl/carrier_nco.sv",
    "rtl/clock_reset_control.sv",
    "rtl/correlation_engine.sv",
    "rtl/decision_history.sv",
    "rtl/derotator.sv",
    "rtl/equalizer.sv",
    "rtl/equalizer_lane.sv",
    "rtl/error_power.sv",
    "rtl/estimate_statistics.sv",
    "rtl/feedback_step.sv",
    "rtl/feedback_sum.sv",
    "rtl/feedforward_filter.sv",
    "rtl/field_sync_detector.sv",
    "rtl/lag_accumulator.sv",
    "rtl/lock_control.sv",
    "rtl/matched_filter.sv",
    "rtl/memory_bist.sv",
    "rtl/pairing_detector.sv",
    "rtl/pilot_loop.sv",
    "rtl/pwm_generator.sv",
    "rtl/register_file.sv",
    "rtl/sample_store.sv",
    "rtl/segment_sync_monitor.sv",
    "rtl/sine_table.sv",
    "rtl/slicer.sv",
    "rtl/slot_sequencer.sv",
    "rtl/spi_port.sv",
    "rtl/symbol_output.sv",
    "rtl/sync_correlator.sv",
    "rtl/timing_loop.sv",
    "rtl/training_sequence.sv",
    "rtl/weight_generator.sv",
    "rtl/dfe_core.sv",
    "rtl/kencur_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.286,
      "target_ns": 7.286
    },
    {
      "port": "adc_clk",
      "period_ns": 46.468,
      "target_ns": 46.468
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "kencur_dfe_tb",
    "files": [
      "tb/spi_master.sv",
      "tb/adc_source.sv",
      "tb/symbol_checker.sv",
      "tb/kencur_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=headroom",
      "+test=single_path",
      "+test=snr_step",
      "+test=fading",
      "+test=relock",
      "+test=far_echo",
      "+test=short_fields",
      "+test=reset_pin",
      "+test=reset_soft",
      "+test=spi",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}