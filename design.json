{
  "top": "dpd_tile",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/actuator.sv",
    "rtl/apb_clock_mux.sv",
    "rtl/apb_regs.sv",
    "rtl/apb_reset_sync.sv",
    "rtl/basis_gen.sv",
    "rtl/capture_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/core_clock_mux.sv",
    "rtl/core_regs.sv",
    "rtl/dpd_tile.sv",
    "rtl/gram_store.sv",
    "rtl/mac_array.sv",
    "rtl/mac_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x28.sv",
    "rtl/sync_2ff.sv",
    "rtl/train_seq.sv",
    "rtl/weight_window.sv",
    "models/fakeram_256x128.sv",
    "models/fakeram7_256x32.sv",
    "models/fakeram7_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_w",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_n",
      "period_ns": 1.017,
      "target_ns": 1.017
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tile_tb",
    "files": [
      "tb/dpd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=accumulate",
      "+test=sweep",
      "+test=narrowband",
      "+test=resets",
      "+test=timeout",
      "+test=late_ack",
      "+test=refusals",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wideband.sdc"
    ]
  },
  "goal": {
    "figure": "training_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
