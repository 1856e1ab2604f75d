# Clock insertion to the tile registers

set db_file $::env(CHECK_DB)
set spef_file $::env(CHECK_SPEF)
set tile_lib $::env(CHECK_TILE_LIB)
set limit $::env(CHECK_LIMIT_PS)
set failures 0

proc fail {message} {
  global failures
  puts "clock_insertion: $message"
  incr failures
}

foreach file [list $db_file $spef_file $tile_lib] {
  if {![file exists $file]} {
    puts "clock_insertion: $file is missing"
    puts "clock_insertion: FAIL"
    exit 1
  }
}

# Read the tile view's latest clock path: the rise value of max_clock_tree_path
set stream [open $tile_lib]
set text [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  puts "clock_insertion: $tile_lib does not give times in ps"
  puts "clock_insertion: FAIL"
  exit 1
}
if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} \
    $text -> tile_insertion]} {
  puts "clock_insertion: no max_clock_tree_path rise value in $tile_lib"
  puts "clock_insertion: FAIL"
  exit 1
}
puts [format "clock_insertion: tile view %s, latest register %.1f ps after the clk pin" \
  [file tail $tile_lib] $tile_insertion]

# Time the routed top at SS with its parasitics, as sign-off reads it
source $::env(ASAP7)/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $tile_lib
read_db $db_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
sta::worst_slack_cmd max

# Arrival at each tile's clk pin, midway between early and late as the
# derates leave it, plus the view's latest path
set worst 0.0
set worst_tile ""
for {set tile 0} {$tile < 8} {incr tile} {
  set pin [sta::find_pin u_tile$tile/clk]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "u_tile$tile/clk is missing"
    continue
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk]} {
    fail "u_tile$tile/clk has no clk arrival"
    continue
  }
  set pin_arrival [sta::time_sta_ui [lindex [dict get $arrival clk] 1]]
  set total [expr {$pin_arrival + $tile_insertion}]
  puts [format "clock_insertion: u_tile%d clk pin at %.1f ps, latest register at %.1f ps" $tile $pin_arrival $total]
  if {$total > $worst} {
    set worst $total
    set worst_tile u_tile$tile
  }
  if {$total > $limit} {
    fail [format "u_tile%d latest register at %.1f ps, over the limit of %.1f ps" $tile $total $limit]
  }
}

# Verdict
if {$failures > 0} {
  puts "clock_insertion: FAIL"
  exit 1
}
puts [format "clock_insertion: PASS, latest tile register at %.1f ps (%s) against %.1f ps at SS" $worst $worst_tile $limit]
