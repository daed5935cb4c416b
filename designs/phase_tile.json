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
    "top": "phase_tile_tb",
    "files": [
      "tb/tile_bench/phase_tile_tb.sv"
    ],
    "inc": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flush_table +seed=1 +tile=0",
      "+test=flush_table +seed=2 +tile=8",
      "+test=flush_segments +seed=3 +tile=5",
      "+test=flush_close +seed=4 +tile=12",
      "+test=flush_close +seed=5 +tile=6",
      "+test=framing +seed=6 +tile=2",
      "+test=framing +seed=7 +tile=14",
      "+test=data +seed=8 +tile=7",
      "+test=data +seed=9 +tile=15",
      "+test=random +seed=10 +tile=1",
      "+test=index +seed=11 +tile=10"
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
