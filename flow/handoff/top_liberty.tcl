# Top timing model of one corner

set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

# Load this corner alone, the tile's view of it included. With several
# corners loaded, every model gets the slow corner's delays.
source $::env(ASAP7)/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(ASAP7)/setRC.tcl

# Read the parasitics ahead of the constraints, so that the port budgets
# count from the register that sign-off picks
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Report the corner's slack as the model sees it
puts [format "top_liberty %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the model with the tree's latency inside it and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name grs_top_$corner -cell_name grs_top $::env(HANDOFF_OUT)
puts "top_liberty $corner: [file tail $::env(HANDOFF_OUT)] written"
