# Top timing on the tile's Liberty views

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
sta::set_thread_count $::env(FLAT_THREADS)
source scripts/tile_port_groups.tcl
puts "view: mode $mode, corner $corner, view $::env(FLAT_VIEW_LIB)"

# Stop on the first input that can't be read
proc stop {message} {
  puts "view: $message"
  puts "view: FAIL"
  exit 1
}

# Check every input file
set sdc sdc/grs_top_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
foreach file [list $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_VIEW_LIB) {*}$::env(FLAT_LIBS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Read the kit at this corner and the tile's view of the same corner
proc suppress_message {tool id} {
  suppress_msg $id
}
source $::env(ASAP7)/liberty_suppressions.tcl
suppress_msg 1111
set start [clock seconds]
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_liberty $::env(FLAT_VIEW_LIB)
if {[llength [get_lib_cells -quiet */grs_tile]] != 1} {
  stop "$::env(FLAT_VIEW_LIB) has no cell grs_tile"
}

# Link the top with the tiles as Liberty cells
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design grs_top} message]} {
  stop "link of grs_top failed: $message"
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "grs_tile" || [get_property $cell is_hierarchical]} {
    stop "$tile is not an instance of the grs_tile view"
  }
}
puts "view: linked, [llength [get_cells *]] instances, [expr {[clock seconds] - $start}] s"

# Read the parasitics ahead of the constraints, so that the port budgets
# take their reference register from the extracted arrivals
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "view: parasitics and constraints $sdc read, [expr {[clock seconds] - $start}] s"

# Report the slew at the tile input pins, the figure the views are written for
set slews {}
foreach pin [get_pins -quiet u_tile*/* -filter "direction == input"] {
  if {[get_property $pin name] eq "clk"} {
    continue
  }
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {[llength $slews] == 0} {
  stop "no tile input pins found"
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "view: tile input slew worst %.1f ps at %s, %d pins" {*}[lindex $slews 0] [llength $slews]]
foreach limit {40 60 80 100} {
  set over 0
  foreach item $slews {
    if {[lindex $item 0] > $limit} {
      incr over
    }
  }
  puts "view: tile input pins over $limit ps: $over"
}

# Count the pins over their slew limit, those of the views included
with_output_to_variable limits { report_check_types -max_slew -violators }
set over [llength [lsearch -all [split $limits "\n"] "*(VIOLATED)"]]
set tile_over [llength [lsearch -all [split $limits "\n"] "u_tile*(VIOLATED)"]]
puts "view: $over pins over their slew limit, $tile_over of them tile pins"
puts $limits

# Time every tile port group
set channel [open $report w]
puts $channel "Top timing on the tile views, mode $mode, corner $corner"
puts $channel "Netlist: $::env(FLAT_TOP_NETLIST), parasitics $::env(FLAT_TOP_SPEF)"
puts $channel "View: $::env(FLAT_VIEW_LIB)"
close $channel
report_tile_groups view $tiles 1 $report
puts "view: report $report written, [expr {[clock seconds] - $start}] s"
puts "view: PASS"
exit 0
