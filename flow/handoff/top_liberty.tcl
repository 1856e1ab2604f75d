# Top timing models of one corner

source flow/common/model_checks.tcl
source flow/handoff/model_arcs.tcl
source flow/handoff/model_slews.tcl
set corner $::env(HANDOFF_CORNER)
set load $::env(HANDOFF_ARC_LOAD)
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
read_view_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Report the corner's slack as the model sees it
puts [format "top_liberty %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Drive the clock ports at the models' clock slew and load every output
lassign [dict get $model_clock_slew $corner] clock_slew clock_limit
set clock_pins {clk axi_clk}
set_input_transition $clock_slew [get_ports $clock_pins]
set_load $load [all_outputs]

# Measure the input checks with the derates, hold at the bottom of the
# slew range and setup at its top, and the late clock-to-output delays
lassign [dict get $model_slew_range $corner] low high
set hold [measure_input_checks hold $low top_liberty]
set setup [measure_input_checks setup $high top_liberty]
set late [measure_output_arcs max top_liberty]

# Take the early clock-to-output delays from flat timing of the same
# corner, because the tile's view has one late arc for both. Every other
# figure is the worse of the two, since the tile's view is optimistic
# where a tile pin's slew is above its range.
source $::env(HANDOFF_FLAT)
foreach {key value} [list corner $corner load $load clock_slew $clock_slew low $low high $high] {
  if {[dict get $flat_figures $key] != $value} {
    error "top_liberty: flat figures of $key [dict get $flat_figures $key], the model's $value"
  }
}
set early [dict get $flat_figures early]
set hold [worse_for_chip hold $hold [dict get $flat_figures hold] top_liberty]
set setup [worse_for_chip setup $setup [dict get $flat_figures setup] top_liberty]
set late [worse_for_chip late $late [dict get $flat_figures late] top_liberty]

# Write the model with the tree's latency inside it and no source latency
set_clock_latency -source 0 [all_clocks]
set raw $::env(HANDOFF_RAW_OUT)
write_timing_model -library_name grs_top_$corner -cell_name grs_top $raw

# Write the late model and the early one from the same model, each with
# the measured input checks and its own clock-to-output delays
set models [list $::env(HANDOFF_OUT) $late grs_top_$corner $::env(HANDOFF_MIN_OUT) $early grs_top_${corner}_min]
foreach {path arcs library} $models {
  file copy -force $raw $path
  write_input_checks $path $setup $hold $high $clock_limit $clock_pins
  write_output_arcs $path $arcs $load $library
  puts "top_liberty $corner: [file tail $path] written, data input slew $low to $high ps, clock slew $clock_slew ps"
}
