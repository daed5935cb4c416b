{
  "top": "dingo_cpr",
  "files": [
    "rtl/dingo_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sine_rom.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/tile/tile_coefficients.sv",
    "rtl/tile/tile_distance.sv",
    "rtl/tile/tile_rotate.sv",
    "rtl/tile/tile_running_sums.sv",
    "rtl/tile/tile_saturate.sv",
    "rtl/tile/phase_tile.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/burst_buffer.sv",
    "rtl/top/burst_descriptors.sv",
    "rtl/top/compare_select.sv",
    "rtl/top/cordic_vector.sv",
    "rtl/top/est_conj_product.sv",
    "rtl/top/est_first_pass.sv",
    "rtl/top/est_known_data.sv",
    "rtl/top/est_phase_gen.sv",
    "rtl/top/est_second_pass.sv",
    "rtl/top/est_sine_lookup.sv",
    "rtl/top/estimate_registers.sv",
    "rtl/top/framing_line.sv",
    "rtl/top/freq_estimator.sv",
    "rtl/top/input_stage.sv",
    "rtl/top/output_sequencer.sv",
    "rtl/top/output_stage.sv",
    "rtl/top/parameter_latch.sv",
    "rtl/top/phase_accumulator.sv",
    "rtl/top/phase_select.sv",
    "rtl/top/preamble_capture.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/status_counters.sv",
    "rtl/top/unwrap.sv",
    "rtl/top/dingo_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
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
    "top": "dingo_tb",
    "files": [
      "tb/dingo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=counters",
      "+case=short_idle",
      "+case=resets",
      "+case=rules",
      "+case=residual",
      "+case=frequency",
      "+case=axi_reset",
      "+case=preamble_power",
      "+case=quadrant",
      "+case=bypass",
      "+case=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dingo_model.py",
  "macros": [
    "fakeram_256x64",
    "phase_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dingo_cpr/settings.mk",
    "sdc": [
      "constraints/dingo_cpr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
