{
  "top": "phase_tile",
  "files": [
    "rtl/dingo_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sine_rom.sv",
    "rtl/tile/tile_coefficients.sv",
    "rtl/tile/tile_distance.sv",
    "rtl/tile/tile_rotate.sv",
    "rtl/tile/tile_running_sums.sv",
    "rtl/tile/tile_saturate.sv",
    "rtl/tile/phase_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "bc_flush",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dingo_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/sram_256x64.sv",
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
      "rtl/top/dingo_cpr.sv",
      "tb/dingo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/phase_tile/settings.mk",
    "sdc": [
      "constraints/phase_tile.func.sdc"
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
