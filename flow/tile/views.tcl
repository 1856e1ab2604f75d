# Tile timing model of one corner

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/tile/view_checks.tcl
set out $::env(TILE_DIR)
set corner $::env(TILE_VIEW_CORNER)
set_thread_count $::env(TILE_BACK_THREADS)

# Load this corner alone. With several loaded, every model gets the slow
# corner's clock-to-output, which hides hold at the top.
read_tile_corners [list $corner]
read_db $out/6_final.odb
set_asap7_rules

# Read the extracted parasitics ahead of the constraints, so that the port
# budgets take their reference register from the extracted arrivals
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_view_sdc $::env(TILE_VIEW_SDC)

# Drive the clock pin with the slew that the top's tree delivers
lassign [dict get $view_clock_slew $corner] clock_slew clock_limit
set_input_transition $clock_slew [get_ports clk]

# Measure the input checks with the derates: hold at the bottom of the
# slew range, setup at its top
lassign [dict get $view_slew_range $corner] low high
set hold [measure_input_checks hold $low]
set setup [measure_input_checks setup $high]
report_tile_slack view
report_tile_clock view

# Write the model with the tree's latency inside it and no source latency,
# then replace its input checks and add the slew limits
set_clock_latency -source 0 [all_clocks]
set lib $out/grs_tile_$corner.lib
write_timing_model -library_name grs_tile_$corner -cell_name grs_tile $lib
write_input_checks $lib $setup $hold $high $clock_limit
puts "views: grs_tile_$corner.lib written, data input slew $low to $high ps, clock slew $clock_slew ps"
