{
  "top": "dingo_cpr",
  "files": [
    "build/eco_slips/rtl/dingo_pkg.sv",
    "build/eco_slips/rtl/common/clock_gate.sv",
    "build/eco_slips/rtl/common/sync_2ff.sv",
    "build/eco_slips/rtl/common/sine_rom.sv",
    "build/eco_slips/rtl/common/sram_256x64.sv",
    "build/eco_slips/rtl/tile/tile_coefficients.sv",
    "build/eco_slips/rtl/tile/tile_distance.sv",
    "build/eco_slips/rtl/tile/tile_rotate.sv",
    "build/eco_slips/rtl/tile/tile_running_sums.sv",
    "build/eco_slips/rtl/tile/tile_saturate.sv",
    "build/eco_slips/rtl/tile/phase_tile.sv",
    "build/eco_slips/rtl/top/broadcast.sv",
    "build/eco_slips/rtl/top/burst_buffer.sv",
    "build/eco_slips/rtl/top/burst_descriptors.sv",
    "build/eco_slips/rtl/top/compare_select.sv",
    "build/eco_slips/rtl/top/cordic_vector.sv",
    "build/eco_slips/rtl/top/est_conj_product.sv",
    "build/eco_slips/rtl/top/est_first_pass.sv",
    "build/eco_slips/rtl/top/est_known_data.sv",
    "build/eco_slips/rtl/top/est_phase_gen.sv",
    "build/eco_slips/rtl/top/est_second_pass.sv",
    "build/eco_slips/rtl/top/est_sine_lookup.sv",
    "build/eco_slips/rtl/top/estimate_registers.sv",
    "build/eco_slips/rtl/top/framing_line.sv",
    "build/eco_slips/rtl/top/freq_estimator.sv",
    "build/eco_slips/rtl/top/input_stage.sv",
    "build/eco_slips/rtl/top/output_sequencer.sv",
    "build/eco_slips/rtl/top/output_stage.sv",
    "build/eco_slips/rtl/top/parameter_latch.sv",
    "build/eco_slips/rtl/top/phase_accumulator.sv",
    "build/eco_slips/rtl/top/phase_select.sv",
    "build/eco_slips/rtl/top/preamble_capture.sv",
    "build/eco_slips/rtl/top/reg_file.sv",
    "build/eco_slips/rtl/top/reset_control.sv",
    "build/eco_slips/rtl/top/status_counters.sv",
    "build/eco_slips/rtl/top/unwrap.sv",
    "build/eco_slips/rtl/top/dingo_cpr.sv"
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
      "build/eco_slips/tb/dingo_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_slips/tests/cases"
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
  "model": "build/eco_slips/model/dingo_model.py",
  "macros": [
    "fakeram_256x64",
    "phase_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dingo_cpr_rev2/settings.mk",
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
