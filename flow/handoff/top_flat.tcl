# Flat timing of the top's ports

source flow/common/model_checks.tcl
source flow/handoff/model_arcs.tcl
source flow/handoff/model_slews.tcl
set corner $::env(HANDOFF_CORNER)
set load $::env(HANDOFF_ARC_LOAD)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
sta::set_thread_count $::env(HANDOFF_THREADS)
set start [clock seconds]

# Stop on the first input that can't be read
proc stop {message} {
  puts "top_flat: $message"
  puts "top_flat: FAIL"
  exit 1
}
set inputs [list $::env(HANDOFF_SDC) $::env(HANDOFF_TOP_NETLIST) $::env(HANDOFF_TOP_SPEF) \
  $::env(HANDOFF_TILE_NETLIST) $::env(HANDOFF_TILE_SPEF) {*}$::env(HANDOFF_LIBS)]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# Read the kit at this corner alone. The kit's suppression list is written
# for openroad, so its message command is mapped to the one sta has.
proc suppress_message {tool id} {
  suppress_msg $id
}
source $::env(ASAP7)/liberty_suppressions.tcl
suppress_msg 1111
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Link both levels, with the tiles as netlists
read_verilog $::env(HANDOFF_TILE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
if {[catch {link_design grs_top} message]} {
  stop "link of grs_top failed: $message"
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    stop "$tile is not a linked grs_tile netlist"
  }
}
puts "top_flat: linked, [llength [get_cells *]] top instances, [expr {[clock seconds] - $start}] s"

# Read the parasitics, the tile's once for each instance. Ties and drivers
# without loads have none, so a few unannotated drivers are expected. The
# top's own drivers are about 6% of all and one tile's about 12%, so the
# 2% limit fails a SPEF that is missing or that annotates nothing.
suppress_msg 1652
read_spef $::env(HANDOFF_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(HANDOFF_TILE_SPEF)
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation report"
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
puts "top_flat: parasitics read, $unannotated of $drivers drivers unannotated, $partial in part, [expr {[clock seconds] - $start}] s"
if {$unannotated + $partial > 0.02 * $drivers} {
  stop "more than 2% of the drivers lack parasitics"
}

# Read the constraints with their derates and without the driving cell
set ::clock_tree_built 1
read_view_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
lassign [dict get $model_clock_slew $corner] clock_slew clock_limit
set_input_transition $clock_slew [get_ports {clk axi_clk}]
set_load $load [all_outputs]
puts "top_flat: constraints read, [expr {[clock seconds] - $start}] s"

# Measure every check and arc as the models are measured
lassign [dict get $model_slew_range $corner] low high
set figures [dict create corner $corner load $load clock_slew $clock_slew low $low high $high]
dict set figures periods [dict create {*}[concat {*}[lmap clock [all_clocks] {
  list [get_name $clock] [get_property $clock period]}]]]
dict set figures hold [measure_input_checks hold $low top_flat]
dict set figures setup [measure_input_checks setup $high top_flat]
dict set figures late [measure_output_arcs max top_flat]
dict set figures early [measure_output_arcs min top_flat]
puts "top_flat: measured, [expr {[clock seconds] - $start}] s"

# Write the figures as a Tcl file
set channel [open $::env(HANDOFF_OUT) w]
puts $channel [list set flat_figures $figures]
close $channel
puts "top_flat: [file tail $::env(HANDOFF_OUT)] written"
puts "top_flat: PASS"
