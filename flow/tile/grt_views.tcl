# Tile views from global routing, for an early top

source flow/common/asap7.tcl
source flow/tile/corners.tcl
set out $::env(TILE_DIR)
set views $out/grt_views
set corner $::env(TILE_VIEW_CORNER)
set_thread_count $::env(TILE_BACK_THREADS)
file mkdir $views

# Load this corner alone, as for the final views
read_tile_corners [list $corner]
read_db $out/5_1_grt.odb
set_asap7_rules
set ::clock_tree_built 1
read_sdc $::env(TILE_VIEW_SDC)

# Time with global-route parasitics
estimate_parasitics -global_routing
report_tile_slack grt_view
report_tile_clock grt_view

# Write the model, and the abstract with the slow corner
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name grs_tile_$corner -cell_name grs_tile $views/grs_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/grs_tile.lef
}
puts "grt_views: grs_tile_$corner.lib written"
