{
  "top": "efpga_top_4x4",
  "files": [
    "rtl/common/efpga_pkg.sv",
    "rtl/common/efpga_cfg_latch.sv",
    "rtl/common/efpga_clock_gate.sv",
    "rtl/common/efpga_sync.sv",
    "rtl/common/efpga_reset_sync.sv",
    "rtl/common/efpga_repeater.sv",
    "rtl/tile/efpga_turn.sv",
    "rtl/tile/efpga_seg_driver.sv",
    "rtl/tile/efpga_sbox.sv",
    "rtl/tile/efpga_cbox.sv",
    "rtl/tile/efpga_xbar.sv",
    "rtl/tile/efpga_lut_pair.sv",
    "rtl/tile/efpga_user_reg.sv",
    "rtl/tile/efpga_cfg_word.sv",
    "rtl/tile/efpga_pulse_gen.sv",
    "rtl/tile/efpga_frame_if.sv",
    "rtl/tile/efpga_cluster.sv",
    "rtl/tile/efpga_tile.sv",
    "rtl/array/efpga_array_skid.sv",
    "rtl/top/efpga_code_window.sv",
    "rtl/array/efpga_array_locate.sv",
    "rtl/array/efpga_array_loader.sv",
    "rtl/array/efpga_array_regport.sv",
    "rtl/top/efpga_run_ctrl.sv",
    "rtl/top/efpga_clock_ctrl.sv",
    "rtl/top/efpga_fabric_io.sv",
    "rtl/array/efpga_top_4x4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfgclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "cfgclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efpga_tb",
    "files": [
      "model/efpga_model_pkg.sv",
      "tb/efpga_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coded +seed=1",
      "+test=coded +seed=2",
      "+test=user",
      "+test=regport",
      "+test=errors",
      "+test=resets +seed=1",
      "+test=handshake +seed=2",
      "+test=stops",
      "+test=powerup",
      "+test=restarts"
    ],
    "defines": {
      "EFPGA_TILE_ROWS": "4",
      "EFPGA_TOP": "efpga_top_4x4",
      "EFPGA_REVISION": "3"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/efpga_model_pkg.sv",
  "macros": [
    "efpga_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/efpga_top_4x4/config.mk",
    "sdc": [
      "constraints/efpga_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "load_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
