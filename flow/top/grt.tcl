# Top global routing

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/top/corners.tcl
source scripts/vt_share.tcl
set out $::env(TOP_DIR)
set reports $out/reports
set_thread_count $::env(TOP_BACK_THREADS)

read_top_corners {slow fast}
read_db $out/4_cts.odb
set_asap7_rules

# Estimate the wires, read the constraints and estimate again, as in every
# stage that times with wires. Sign-off reads its SPEF before and after the
# SDC, so at_mean_arrival picks its reference registers with the wires in
# view; read without them, it picked one 18 ps later than sign-off's.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Route signals on M2 to M7 and the clock on M5 to M7. Over the tiles only
# M7 is free, which the tiles' abstracts leave open.
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
pin_access
# Layers are assigned with their resistance in view, and the most critical
# tenth of the nets first. Without that, the scan links from the north
# middle to tile 0 ran 80 um a stage on M2 (46 ohm/um against 19 on M5)
# and missed setup by 62 ps in mode func after repair.
global_route -congestion_report_file $reports/congestion.rpt -critical_nets_percentage 10 \
  -resistance_aware -verbose

# Read the constraints again with the global-route wires
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
report_tile_slack global_route

# Repair what global routing's wires broke, then reroute the changed nets
# Margins: from this global route to the routed top, setup fell by 70 ps
# on the wrap's longest stage, hold at FF by 7 ps, and 13 pins passed the
# slew limit at SS (worst 0.43 ns)
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 60
repair_shift_hold 12
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_tile_slack repaired
check_vt_share global_route
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/grt_paths.txt

# Save the globally routed top with its guides
global_connect
write_db $out/5_1_grt.odb
