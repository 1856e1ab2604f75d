{
  "top": "grs_top",
  "files": [
    "rtl/common/grs_pkg.sv",
    "rtl/common/grs_clock_gate.sv",
    "rtl/tile/grs_link_input.sv",
    "rtl/tile/grs_converter.sv",
    "rtl/tile/grs_seam_classifier.sv",
    "rtl/tile/grs_align_delay.sv",
    "rtl/tile/grs_sorter_rank.sv",
    "rtl/tile/grs_sorter_merge.sv",
    "rtl/tile/grs_list_drain.sv",
    "rtl/tile/grs_tile_regs.sv",
    "rtl/tile/grs_track_bus.sv",
    "rtl/tile/grs_tile.sv",
    "rtl/top/grs_reset_pipe.sv",
    "rtl/top/grs_clock_mux.sv",
    "rtl/top/grs_frame_counter.sv",
    "rtl/top/grs_seam_ring.sv",
    "rtl/top/grs_axi_slave.sv",
    "rtl/top/grs_cfg_fanout.sv",
    "rtl/top/grs_link_mask.sv",
    "rtl/top/grs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "axi_clk",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "grs_tb",
    "files": [
      "tb/grs_model_pkg.sv",
      "tb/grs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=r1_slot0",
      "+test=r3_odd_even",
      "+test=r6_tail",
      "+test=frame_align",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ties",
      "+test=fill_levels"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/grs_model_pkg.sv",
  "macros": [
    "grs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "sdc/grs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
