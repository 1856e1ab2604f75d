{
  "top": "grs_tile",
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
    "rtl/tile/grs_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "grs_tb",
    "files": [
      "rtl/top/grs_reset_pipe.sv",
      "rtl/top/grs_clock_mux.sv",
      "rtl/top/grs_frame_counter.sv",
      "rtl/top/grs_seam_ring.sv",
      "rtl/top/grs_axi_slave.sv",
      "rtl/top/grs_cfg_fanout.sv",
      "rtl/top/grs_link_mask.sv",
      "rtl/top/grs_top.sv",
      "tb/grs_model_pkg.sv",
      "tb/grs_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "sdc/grs_tile_func.sdc"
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
