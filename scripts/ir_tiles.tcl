# Static drop per tile instance

set figures $::env(IR_FIGURES)
set supply $::env(IR_SUPPLY)
set scale $::env(IR_SCALE)
set limit_pct $::env(IR_LIMIT_PCT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set rails {VDD VSS}
set problems {}

# Read "drop NAME VOLTS" lines, and "power WATTS" and "worst VOLTS" where
# there are such
proc read_figures {path} {
  set figures [dict create]
  if {![file readable $path]} {
    puts "ir-tiles: no $path"
    return $figures
  }
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^drop (\S+) ([0-9.e+-]+)$} $line -> name value]} {
      dict set figures $name $value
    } elseif {[regexp {^(power|worst) ([0-9.e+-]+)$} $line -> name value]} {
      dict set figures $name $value
    }
  }
  close $file
  puts "ir-tiles: read $path"
  return $figures
}

# Collect the tiles' own drops and the top's drops at the tile pins
foreach tile $tiles {
  set own($tile) [read_figures $figures/tile_$tile.txt]
}
foreach rail $rails {
  set top($rail) [read_figures $figures/top_$rail.txt]
}

# Add both drops per instance and rail at the scaled power. Static drop is
# linear in current, so the drops solved at the workload's power are scaled.
set limit_mv [expr {10.0 * $limit_pct * $supply}]
set rows {}
set worst_mv -1.0
foreach tile $tiles {
  foreach rail $rails {
    set missing {}
    if {![dict exists $top($rail) $tile]} {
      lappend missing "top drop"
    }
    if {![dict exists $own($tile) $rail]} {
      lappend missing "tile drop"
    }
    if {$missing ne {}} {
      lappend problems "$tile $rail has no [join $missing { and no }]"
      lappend rows [format "%-8s %-4s %9s %9s %9s %9s  %s" $tile $rail - - - - FAIL]
      continue
    }
    set top_mv [expr {1e3 * $scale * [dict get $top($rail) $tile]}]
    set tile_mv [expr {1e3 * $scale * [dict get $own($tile) $rail]}]
    set total_mv [expr {$top_mv + $tile_mv}]
    set pct [expr {0.1 * $total_mv / $supply}]
    set verdict [expr {$total_mv <= $limit_mv ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      lappend problems [format "%s %s drops %.2f mV (%.2f%%), over %.2f mV" $tile $rail $total_mv $pct $limit_mv]
    }
    if {$total_mv > $worst_mv} {
      set worst_mv $total_mv
      set worst_place "$tile $rail"
    }
    lappend rows [format "%-8s %-4s %9.2f %9.2f %9.2f %9.2f  %s" $tile $rail $top_mv $tile_mv $total_mv $pct $verdict]
  }
}

# Write the table
set report [open $::env(IR_REPORT) w]
puts $report "Static IR drop per tile instance of grs_top"
puts $report ""
puts $report "Top database   $::env(IR_TOP_DB)"
puts $report "Tile database  $::env(IR_TILE_DB)"
puts $report [format "Supply         %.2f V, typical corner" $supply]
puts $report [format "Power          %.2f times the testbench workload's power" $scale]
puts $report [format "Limit          %.1f%% of the supply, %.2f mV per rail" $limit_pct $limit_mv]
puts $report ""
puts $report "Tile power at the workload (mW):"
foreach tile $tiles {
  if {[dict exists $own($tile) power]} {
    puts $report [format "  %-8s %6.2f" $tile [expr {1e3 * [dict get $own($tile) power]}]]
  } else {
    puts $report [format "  %-8s %6s" $tile -]
  }
}
puts $report ""
puts $report "Worst top drop anywhere on the die at the scaled power, for reference (mV):"
foreach rail $rails {
  if {[dict exists $top($rail) worst]} {
    puts $report [format "  %-8s %6.2f" $rail [expr {1e3 * $scale * [dict get $top($rail) worst]}]]
  } else {
    puts $report [format "  %-8s %6s" $rail -]
  }
}
puts $report ""
set header [format "%-8s %-4s %9s %9s %9s %9s  %s" instance rail "top mV" "tile mV" "total mV" "% supply" verdict]
puts $report $header
puts $report [string repeat - [string length $header]]
puts $report [join $rows \n]
puts $report ""
puts $report "Notes:"
puts $report "  Activity is the testbench workload's (+test=workload, its measured window). Flops, clock"
puts $report "  gates and inputs take it by name at both levels, the tiles' outputs too at the top, and"
puts $report "  OpenSTA propagates it through the logic."
puts $report "  Parasitics are estimated from placement. Power and both drops are estimates."
puts $report "  Both drops are solved at the workload's power and scaled, since static drop is linear"
puts $report "  in current. The tile's drop is fed at its M6 supply pins at the ideal voltage. The top's"
puts $report "  drop is fed from the bumps and draws each tile's power at its supply pins, which the"
puts $report "  grid analysis ties to one node per macro and rail. The total adds the two worst figures."
close $report
puts [join [concat [list $header] $rows] \n]

# Give the verdict
foreach problem $problems {
  puts "ir-tiles: $problem"
}
if {$problems ne {}} {
  puts "ir-tiles: FAIL, [llength $problems] of [expr {[llength $tiles] * [llength $rails]}] figures missing or over the limit, report $::env(IR_REPORT)"
  exit 1
}
puts [format "ir-tiles: PASS, worst %.2f mV (%.2f%% of %.2f V) at %s, limit %.2f mV, report %s" \
  $worst_mv [expr {0.1 * $worst_mv / $supply}] $supply $worst_place $limit_mv $::env(IR_REPORT)]
