{
  "top": "rir_tile",
  "files": [
    "rtl/common/rir_clock_gate.sv",
    "eco/trial-tile-gates/rtl/tile/rir_tile.sv",
    "rtl/tile/rir_tile_accumulator.sv",
    "rtl/tile/rir_tile_amplitude_tree.sv",
    "rtl/tile/rir_tile_booth_product.sv",
    "rtl/tile/rir_tile_booth_recode.sv",
    "rtl/tile/rir_tile_coefficients.sv",
    "rtl/tile/rir_tile_csa.sv",
    "rtl/tile/rir_tile_csa_tree.sv",
    "rtl/tile/rir_tile_magnitude.sv",
    "rtl/tile/rir_tile_negative_count.sv",
    "rtl/tile/rir_tile_row_merge.sv",
    "rtl/tile/rir_tile_row_sum.sv",
    "rtl/tile/rir_tile_squarer.sv",
    "rtl/tile/rir_tile_weight_multiplier.sv",
    "rtl/tile/rir_tile_weight_recode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rir_tile_tb",
    "files": [
      "tb/tile/rir_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_random",
      "tests/cases/tile_feeder",
      "tests/cases/tile_sat_pos",
      "tests/cases/tile_sat_neg",
      "tests/cases/tile_weight_zero",
      "tests/cases/tile_weight_max",
      "tests/cases/tile_tap_first",
      "tests/cases/tile_tap_last"
    ],
    "timescale": "1ns/1ps",
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=saturate",
      "+test=reload",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=vectors +case=random",
      "+test=vectors +case=sat_pos,sat_neg,weight_zero,weight_max",
      "+test=vectors +case=tap_first,tap_last,feeder"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rir_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rir_tile/config.mk",
    "sdc": [
      "flow/rir_tile/rir_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
