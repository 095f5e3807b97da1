{
  "top": "rir_top",
  "files": [
    "rtl/common/rir_clock_gate.sv",
    "rtl/common/rir_sram_256x64.sv",
    "rtl/common/rir_sync.sv",
    "rtl/tile/rir_tile.sv",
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
    "rtl/tile/rir_tile_weight_recode.sv",
    "eco/trial-id-revision/rtl/top/rir_apb.sv",
    "rtl/top/rir_bin_sorter.sv",
    "rtl/top/rir_bin_table.sv",
    "rtl/top/rir_broadcast.sv",
    "rtl/top/rir_control.sv",
    "rtl/top/rir_coverage.sv",
    "rtl/top/rir_feeder.sv",
    "rtl/top/rir_front.sv",
    "rtl/top/rir_handshake_target.sv",
    "rtl/top/rir_input_port.sv",
    "rtl/top/rir_kernel_store.sv",
    "rtl/top/rir_load_engine.sv",
    "rtl/top/rir_output.sv",
    "rtl/top/rir_raster_row.sv",
    "rtl/top/rir_raster_store.sv",
    "rtl/top/rir_rasterizer.sv",
    "rtl/top/rir_reset.sv",
    "rtl/top/rir_status.sv",
    "rtl/top/rir_sum.sv",
    "rtl/top/rir_sum_compressor.sv",
    "rtl/top/rir_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rir_top_tb",
    "files": [
      "tb/top/rir_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_workload",
      "tests/cases/top_dense",
      "tests/cases/top_guaranteed",
      "tests/cases/top_overflow",
      "tests/cases/top_saturate",
      "tests/cases/top_single_tap",
      "tests/cases/top_bad_word",
      "tests/cases/top_blank"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=bins +seed=2",
      "+test=stalls +seed=3",
      "+test=core_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=registers +seed=6",
      "+test=idle_load +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rir_model.py",
  "macros": [
    "fakeram_256x64",
    "rir_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rir_top/config.mk",
    "sdc": [
      "flow/rir_top/rir_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
