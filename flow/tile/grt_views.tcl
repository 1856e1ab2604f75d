# Tile views from global routing, for an early top

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/tile/view_checks.tcl
set out $::env(TILE_DIR)
set views $out/grt_views
set corner $::env(TILE_VIEW_CORNER)
set_thread_count $::env(TILE_BACK_THREADS)
file mkdir $views

# Load this corner alone, as for the final views
read_tile_corners [list $corner]
read_db $out/5_1_grt.odb
set_asap7_rules

# Estimate global-route parasitics ahead of the constraints, as the final
# views read theirs
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_view_sdc $::env(TILE_VIEW_SDC)

# Drive the clock pin with the slew that the top's tree delivers
lassign [dict get $view_clock_slew $corner] clock_slew clock_limit
set_input_transition $clock_slew [get_ports clk]

# Measure the input checks as for the final views
lassign [dict get $view_slew_range $corner] low high
set hold [measure_input_checks hold $low]
set setup [measure_input_checks setup $high]
report_tile_slack grt_view
report_tile_clock grt_view

# Write the model, and the abstract with the slow corner
set_clock_latency -source 0 [all_clocks]
set lib $views/grs_tile_$corner.lib
write_timing_model -library_name grs_tile_$corner -cell_name grs_tile $lib
write_input_checks $lib $setup $hold $high $clock_limit
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/grs_tile.lef
}
puts "grt_views: grs_tile_$corner.lib written, data input slew $low to $high ps, clock slew $clock_slew ps"
