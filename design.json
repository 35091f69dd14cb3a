{
  "top": "comber_dwu",
  "files": [
    "rtl/dwu_ahb_regs.v",
    "rtl/dwu_cfg_cdc.v",
    "rtl/dwu_cfg_event.v",
    "rtl/dwu_clock_gate.v",
    "rtl/dwu_exposure.v",
    "rtl/dwu_gain_lookup.v",
    "rtl/dwu_gain_ram.v",
    "rtl/dwu_geo_asin_rom.v",
    "rtl/dwu_geo_delay.v",
    "rtl/dwu_geo_mult.v",
    "rtl/dwu_geo_rsqrt_rom.v",
    "rtl/dwu_geo_theta_rom.v",
    "rtl/dwu_lens_map.v",
    "rtl/dwu_out_fifo.v",
    "rtl/dwu_photo_corr.v",
    "rtl/dwu_photo_gain_arb.v",
    "rtl/dwu_photo_unit.v",
    "rtl/dwu_ray_gen.v",
    "rtl/dwu_reset_sync.v",
    "rtl/dwu_sampler.v",
    "rtl/dwu_seam_blend.v",
    "rtl/dwu_sine_rom.v",
    "rtl/dwu_sync_cell.v",
    "rtl/dwu_tile_buf.v",
    "rtl/dwu_tile_dir.v",
    "rtl/dwu_tile_fill.v",
    "rtl/dwu_tile_macro.v",
    "rtl/dwu_tile_ram.v",
    "rtl/dwu_tile_unit.v",
    "rtl/dwu_walker.v",
    "rtl/comber_dwu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "comber_dwu_tb",
    "files": [
      "tb/dwu_tb_axi_memory.sv",
      "tb/comber_dwu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=start_rewrite",
      "+test=gain_access",
      "+test=refill",
      "+test=pending_hit",
      "+test=new_image",
      "+test=gain_corner",
      "+test=size_check"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/frame.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
