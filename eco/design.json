{
  "top": "comber_dwu",
  "files": [
    "build/eco1/src/rtl/dwu_ahb_regs.v",
    "build/eco1/src/rtl/dwu_cfg_cdc.v",
    "build/eco1/src/rtl/dwu_cfg_event.v",
    "build/eco1/src/rtl/dwu_clock_gate.v",
    "build/eco1/src/rtl/dwu_exposure.v",
    "build/eco1/src/rtl/dwu_gain_lookup.v",
    "build/eco1/src/rtl/dwu_gain_ram.v",
    "build/eco1/src/rtl/dwu_geo_asin_rom.v",
    "build/eco1/src/rtl/dwu_geo_delay.v",
    "build/eco1/src/rtl/dwu_geo_mult.v",
    "build/eco1/src/rtl/dwu_geo_rsqrt_rom.v",
    "build/eco1/src/rtl/dwu_geo_theta_rom.v",
    "build/eco1/src/rtl/dwu_lens_map.v",
    "build/eco1/src/rtl/dwu_out_fifo.v",
    "build/eco1/src/rtl/dwu_photo_corr.v",
    "build/eco1/src/rtl/dwu_photo_gain_arb.v",
    "build/eco1/src/rtl/dwu_photo_unit.v",
    "build/eco1/src/rtl/dwu_ray_gen.v",
    "build/eco1/src/rtl/dwu_reset_sync.v",
    "build/eco1/src/rtl/dwu_sampler.v",
    "build/eco1/src/rtl/dwu_seam_blend.v",
    "build/eco1/src/rtl/dwu_sine_rom.v",
    "build/eco1/src/rtl/dwu_sync_cell.v",
    "build/eco1/src/rtl/dwu_tile_buf.v",
    "build/eco1/src/rtl/dwu_tile_dir.v",
    "build/eco1/src/rtl/dwu_tile_fill.v",
    "build/eco1/src/rtl/dwu_tile_macro.v",
    "build/eco1/src/rtl/dwu_tile_ram.v",
    "build/eco1/src/rtl/dwu_tile_unit.v",
    "build/eco1/src/rtl/dwu_walker.v",
    "build/eco1/src/rtl/comber_dwu.v"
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
      "build/eco1/src/tb/dwu_tb_axi_memory.sv",
      "build/eco1/src/tb/comber_dwu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
  "model": "build/eco1/src/model/frame.py",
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
