# Static drop per tile instance

set figures $::env(IR_FIGURES)
set supply $::env(IR_SUPPLY)
set scale $::env(IR_SCALE)
set limit_pct $::env(IR_LIMIT_PCT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set rails {VDD VSS}
set problems {}

# Read the figure lines of the drop scripts: "drop NAME VOLTS", "at NAME X Y
# ...", "origin NAME X Y ORIENT", "sources MATCHED ALL", "pins ANNOTATED
# ALL", "power WATTS" and "worst VOLTS"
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
    } elseif {[regexp {^(at|origin) (\S+) (.+)$} $line -> kind name value]} {
      dict set figures $kind $name $value
    } elseif {[regexp {^(sources|pins) (\d+) (\d+)$} $line -> name matched all]} {
      dict set figures $name [list $matched $all]
    } elseif {[regexp {^(power|worst) ([0-9.e+-]+)$} $line -> name value]} {
      dict set figures $name $value
    } elseif {![regexp {^instance } $line]} {
      error "ir-tiles: unread line '$line' in $path"
    }
  }
  close $file
  puts "ir-tiles: read $path"
  return $figures
}

# Read the workload's window and figures from the bench log
set bench_log $::env(IR_BENCH_LOG)
if {![file readable $bench_log]} {
  puts "ir-tiles: FAIL, no bench log $bench_log"
  exit 1
}
set file [open $bench_log]
set bench [read $file]
close $file
foreach name {workload_start_ns workload_end_ns tile_clusters_per_cycle} {
  if {![regexp -line "^FIGURE $name (\\S+)$" $bench -> value]} {
    puts "ir-tiles: FAIL, $bench_log has no FIGURE $name"
    exit 1
  }
  set workload($name) $value
}
if {![regexp -line {^bench: workload from cycle \d+, events (\d+) to (\d+)$} $bench -> first_event last_event]} {
  puts "ir-tiles: FAIL, $bench_log does not give the workload's events"
  exit 1
}
if {![regexp -line {^BENCH PASS$} $bench]} {
  puts "ir-tiles: FAIL, $bench_log does not end in BENCH PASS"
  exit 1
}

# Collect the tiles' own drops and the top's drops at the tile pins
foreach tile $tiles {
  set own($tile) [read_figures $figures/tile_$tile.txt]
}
foreach rail $rails {
  set top($rail) [read_figures $figures/top_$rail.txt]
}

# Place a point of a tile on the die, from the tile's origin and orientation
proc on_die {origin point} {
  lassign $origin x0 y0 orient
  lassign $point x y
  if {$orient ne "R0"} {
    error "ir-tiles: tile orientation $orient, only R0 is placed"
  }
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
}

# Add both drops per instance and rail at the scaled power. Static drop is
# linear in current, so the drops solved at the workload's power are scaled.
set limit_mv [expr {10.0 * $limit_pct * $supply}]
set row_format "%-8s %-4s %8s %8s %8s %8s  %-7s  %-20s  %s"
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
    if {![dict exists $own($tile) at $rail] || ![dict exists $top($rail) origin $tile]} {
      lappend missing "worst point"
    }
    if {$missing ne {}} {
      lappend problems "$tile $rail has no [join $missing { and no }]"
      lappend rows [format $row_format $tile $rail - - - - FAIL - -]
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
    lassign [dict get $own($tile) at $rail] x y layer
    lassign [on_die [dict get $top($rail) origin $tile] [list $x $y]] die_x die_y
    set point [format "(%.3f, %.3f)" $die_x $die_y]
    if {$total_mv > $worst_mv} {
      set worst_mv $total_mv
      set worst_place "$tile $rail"
    }
    lappend rows [format $row_format $tile $rail [format %.2f $top_mv] [format %.2f $tile_mv] \
      [format %.2f $total_mv] [format %.2f $pct] $verdict $point $layer]
  }
}

# Share of annotated pins: "matched of all (percent)"
proc share {pair} {
  lassign $pair matched all
  return [format "%d of %d (%.2f%%)" $matched $all [expr {100.0 * $matched / $all}]]
}

# Write the report
set report [open $::env(IR_REPORT) w]
puts $report "Static IR drop of every tile instance of grs_top"
puts $report ""
puts $report "Top database   $::env(IR_TOP_DB)"
puts $report "Tile database  $::env(IR_TILE_DB)"
puts $report [format "Corner         typical (TT), %.2f V" $supply]
puts $report [format "Power          %.2f times the peak workload's power" $scale]
puts $report [format "Limit          %.1f%% of the supply, %.2f mV per rail, top and tile together" $limit_pct $limit_mv]
puts $report ""
puts $report "Activity source"
puts $report "  The testbench's workload test (+test=workload): every link valid in every cycle, the seam"
puts $report "  caps reached in every tile and direction of every event, and random data on the track bus."
puts $report [format "  Window %s to %s ns, events %s to %s, %s clusters per tile and cycle (%s)." \
  $workload(workload_start_ns) $workload(workload_end_ns) $first_event $last_event \
  $workload(tile_clusters_per_cycle) [file tail $bench_log]]
puts $report "  Input ports, flop and clock-gate outputs take the traced activity by name, the tiles'"
puts $report "  outputs too at the top, and OpenSTA propagates it through the logic to the other pins."
puts $report ""
puts $report "Annotation and power at the workload"
puts $report [format "  %-8s %8s  %-28s  %s" level "mW" "sources matched by name" "pins annotated"]
foreach tile $tiles {
  set figures_of $own($tile)
  if {[dict exists $figures_of power] && [dict exists $figures_of sources] && [dict exists $figures_of pins]} {
    puts $report [format "  %-8s %8.2f  %-28s  %s" $tile [expr {1e3 * [dict get $figures_of power]}] \
      [share [dict get $figures_of sources]] [share [dict get $figures_of pins]]]
  } else {
    lappend problems "$tile has no power or annotation figures"
    puts $report [format "  %-8s %8s  %-28s  %s" $tile - - -]
  }
}
foreach rail $rails {
  if {[dict exists $top($rail) power] && [dict exists $top($rail) sources] && [dict exists $top($rail) pins]} {
    puts $report [format "  %-8s %8.2f  %-28s  %s" "top $rail" [expr {1e3 * [dict get $top($rail) power]}] \
      [share [dict get $top($rail) sources]] [share [dict get $top($rail) pins]]]
  } else {
    puts $report [format "  %-8s %8s  %-28s  %s" "top $rail" - - -]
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
set header [format $row_format instance rail "top mV" "tile mV" "total mV" "% supply" verdict "worst point (um)" "layer"]
puts $report $header
puts $report [string repeat - [string length $header]]
puts $report [join $rows \n]
puts $report ""
puts $report "Notes"
puts $report "  The top's drop is the drop at the instance's supply pins, which the grid analysis ties to one"
puts $report "  node per instance and rail, fed from the bumps with each tile drawing its own power there."
puts $report "  The tile's drop is its own, fed at its M6 supply pins at the ideal voltage. The total adds"
puts $report "  the two worst figures. The worst point is the tile's own worst node, in die coordinates."
puts $report "  Both drops are solved at the workload's power and scaled, since static drop is linear in"
puts $report "  current. Parasitics for the power are estimated from placement, so power and drops are"
puts $report "  estimates."
close $report
puts [join [concat [list $header] $rows] \n]

# Give the verdict
foreach problem $problems {
  puts "ir-tiles: $problem"
}
if {$problems ne {}} {
  puts "ir-tiles: FAIL, [llength $problems] figures missing or over the limit, report $::env(IR_REPORT)"
  exit 1
}
puts [format "ir-tiles: PASS, worst %.2f mV (%.2f%% of %.2f V) at %s, limit %.2f mV, report %s" \
  $worst_mv [expr {0.1 * $worst_mv / $supply}] $supply $worst_place $limit_mv $::env(IR_REPORT)]
