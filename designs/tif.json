{
  "top": "tif",
  "files": [
    "rtl/tif_sync.v",
    "rtl/tif_reset_sync.v",
    "rtl/tif_clock_mux.v",
    "rtl/tif_clock_gate.v",
    "rtl/tif_async_fifo.v",
    "rtl/tif_sram_256x34.v",
    "rtl/tif_sram_256x64.v",
    "rtl/tif_sram_256x32.v",
    "rtl/tif_mesh_ingress.v",
    "rtl/tif_mesh_egress.v",
    "rtl/tif_d2d.v",
    "rtl/tif_sharer_way.v",
    "rtl/tif_summary.v",
    "rtl/tif_inflight.v",
    "rtl/tif_lookup.v",
    "rtl/tif_tracker_queue.v",
    "rtl/tif_tracker.v",
    "rtl/tif.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_d2d",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_d2d_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tif_tb",
    "files": [
      "tb/tif_ref.sv",
      "tb/tif_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=set_conflict",
      "+test=remote",
      "+test=saturate",
      "+test=presence",
      "+test=broadcast",
      "+test=config",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_both",
      "+test=random"
    ],
    "defines": [
      "TIF_DISCARD_STATUS"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tif_ref.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tif_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
