{
  "top": "density_engine_1k",
  "files": [
    "rtl/density_engine.v",
    "rtl/magnitude.v",
    "rtl/log2_table.v",
    "rtl/mask_trigger.v",
    "rtl/rasterizer.v",
    "rtl/frame_scheduler.v",
    "rtl/bitmap_bank.v",
    "rtl/bitmap_readout.v",
    "rtl/memory_bist.v",
    "rtl/register_port.v",
    "rtl/control_registers.v",
    "rtl/sram_512x64.v",
    "rtl/sram_1024x64.v",
    "rtl/sram_256x32.v",
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/density_engine_1k.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "density_engine_tb",
    "files": [
      "model/density_model.sv",
      "tb/density_engine_tb.sv"
    ],
    "inc": [],
    "defines": {
      "DENSITY_TOP": "density_engine_1k",
      "DENSITY_BANK_ROWS": "16"
    },
    "data": [],
    "plusargs": [
      "+test=throughput +seed=1",
      "+test=trigger +seed=2",
      "+test=workload +seed=3",
      "+test=decay +seed=4",
      "+test=stalls +seed=5",
      "+test=forwarding_framing +seed=6",
      "+test=resets +seed=7",
      "+test=bist +seed=8",
      "+test=registers +seed=9 +then=arithmetic +then_seed=10",
      "+test=clear_period +seed=11 +then=clear_race +then_seed=12",
      "+test=peak +seed=13",
      "+test=meeting +seed=14"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/density_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spectrum_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
