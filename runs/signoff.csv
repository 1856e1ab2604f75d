name,figure,value
grs_tile,bench_event_latency_cycles,15
grs_tile,bench_mask_events_checked,14
grs_tile,bench_tile_clusters_per_cycle,4
grs_tile,bench_track_latency_cycles,2
grs_tile,bench_workload_end_ns,1900
grs_tile,bench_workload_start_ns,679
grs_tile,cell_area_um2,6042.19
grs_tile,core_area_um2,10315.6
grs_tile,die_area_um2,10786.9
grs_tile,excepted_endpoints,0
grs_tile,exceptions,1
grs_tile,hold_slack_ns,0.006058
grs_tile,period_ns,0.941176
grs_tile,power_mw,17.3952
grs_tile,setup_slack_ns,0.032006
grs_tile,synth_cells,40721
grs_tile,timed_endpoints,31844
grs_tile,wire_length_um,297703
grs_top,bench_event_latency_cycles,15
grs_top,bench_mask_events_checked,14
grs_top,bench_tile_clusters_per_cycle,4
grs_top,bench_track_latency_cycles,2
grs_top,bench_workload_end_ns,1900
grs_top,bench_workload_start_ns,679
grs_top,cell_area_um2,2774.11
grs_top,core_area_um2,109784
grs_top,die_area_um2,112495
grs_top,excepted_endpoints,0
grs_top,exceptions,3
grs_top,hold_slack_ns,0.006356
grs_top,period_ns,0.941176
grs_top,power_mw,152.135
grs_top,setup_slack_ns,0.013267
grs_top,synth_cells,5362
grs_top,timed_endpoints,25285
grs_top,wire_length_um,365207
grs_top_link_mask,bench_event_latency_cycles,15
grs_top_link_mask,bench_mask_events_checked,14
grs_top_link_mask,bench_tile_clusters_per_cycle,4
grs_top_link_mask,bench_track_latency_cycles,2
grs_top_link_mask,bench_workload_end_ns,1900
grs_top_link_mask,bench_workload_start_ns,679
grs_top_link_mask,cell_area_um2,2805.19
grs_top_link_mask,core_area_um2,109784
grs_top_link_mask,die_area_um2,112495
grs_top_link_mask,excepted_endpoints,0
grs_top_link_mask,exceptions,3
grs_top_link_mask,hold_slack_ns,0.00798
grs_top_link_mask,period_ns,0.941176
grs_top_link_mask,power_mw,151.839
grs_top_link_mask,setup_slack_ns,0.010645
grs_top_link_mask,synth_cells,5303
grs_top_link_mask,timed_endpoints,25280
grs_top_link_mask,wire_length_um,374347
