# Tile global routing

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source scripts/vt_share.tcl
set out $::env(TILE_DIR)
set reports $out/reports
set_thread_count $::env(TILE_BACK_THREADS)

read_tile_corners {slow fast}
read_db $out/4_cts.odb
set_asap7_rules

# Route signals on M2 to M6 and the clock on M4 to M6, under the top's M7
set_routing_layers -signal M2-M6 -clock M4-M6

# Leave room for detours on the lower layers
foreach {layer adjustment} $::env(TILE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Read the constraints once the routed wires are estimated, so that the
# port budgets count from the arrivals of those wires
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
report_tile_slack global_route

# Repair what global routing's wires broke, then reroute the changed nets.
# The margins are those of the tree's stage, and the slew margin keeps the
# routed wires 5% under the limit at sign-off.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -setup_margin 10 -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_tile_slack repaired
check_vt_share global_route

# Save the globally routed tile with its guides
write_db $out/5_1_grt.odb
