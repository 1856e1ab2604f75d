rtl/common/grs_pkg.sv
rtl/common/grs_clock_gate.sv
rtl/tile/grs_link_input.sv
rtl/tile/grs_converter.sv
rtl/tile/grs_seam_classifier.sv
rtl/tile/grs_align_delay.sv
rtl/tile/grs_sorter_rank.sv
rtl/tile/grs_sorter_merge.sv
rtl/tile/grs_list_drain.sv
rtl/tile/grs_tile_regs.sv
rtl/tile/grs_track_bus.sv
rtl/tile/grs_tile.sv
rtl/top/grs_reset_pipe.sv
rtl/top/grs_clock_mux.sv
rtl/top/grs_frame_counter.sv
rtl/top/grs_seam_ring.sv
rtl/top/grs_axi_slave.sv
rtl/top/grs_cfg_fanout.sv
rtl/top/grs_link_mask.sv
rtl/top/grs_top.sv
