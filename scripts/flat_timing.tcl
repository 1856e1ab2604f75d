# Flat timing of grs_top with its tiles

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set problems {}
set findings {}
sta::set_thread_count $::env(FLAT_THREADS)

# Print a finding and keep it for the report
proc note {line} {
  puts "flat: $line"
  lappend ::findings $line
}
puts "flat: mode $mode, corner $corner, clocks $::env(FLAT_CLOCKS)"

# Stop on the first input that can't be read
proc stop {message} {
  puts "flat: $message"
  puts "flat: FAIL"
  exit 1
}

# Check every input file
set sdc sdc/grs_top_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
set inputs [list $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) {*}$::env(FLAT_LIBS)]
if {$::env(FLAT_PARASITICS) ne "none"} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
  stop "FLAT_CLOCKS must be propagated or ideal, not $::env(FLAT_CLOCKS)"
}
if {$::env(FLAT_PARASITICS) ni {spef none}} {
  stop "FLAT_PARASITICS must be spef or none, not $::env(FLAT_PARASITICS)"
}
if {[llength $::env(FLAT_LIBS)] != 15} {
  stop "expected 15 Liberty files (five groups in three Vts), got [llength $::env(FLAT_LIBS)]"
}

# Read the kit at this corner alone: with several corners in one session,
# generated clock latencies and models mix between them. The kit's
# suppression list is written for openroad, so its message command is
# mapped to the one sta has.
proc suppress_message {tool id} {
  suppress_msg $id
}
source $::env(ASAP7)/liberty_suppressions.tcl
# Keep quiet about the arcs that the kit's newer RVT FF file adds to its XOR,
# XNOR and half adders, as the tile flow does
suppress_msg 1111
set start [clock seconds]
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
puts "flat: [llength $::env(FLAT_LIBS)] Liberty files read, [expr {[clock seconds] - $start}] s"

# Link both levels, with the tiles as netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design grs_top} message]} {
  stop "link of grs_top failed: $message"
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "grs_tile" || ![get_property $cell is_hierarchical]} {
    stop "$tile is not a linked grs_tile netlist"
  }
}
set tile_cells [llength [get_cells u_tile0/*]]
if {$tile_cells == 0} {
  stop "grs_tile has no cells"
}
puts "flat: linked, [llength [get_cells *]] top instances, $tile_cells cells in each tile, [expr {[clock seconds] - $start}] s"

# Count driver pins by level: the top's cells and inputs, and the cells of
# one tile, which every instance shares
proc count_drivers {cells} {
  set count 0
  foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    if {[$pin net] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Sort the drivers that lack parasitics by level. Tie cells never switch,
# and a driver without loads (an unused input, a tree's dummy load) has no
# wire to time, so neither counts as a miss.
proc level_of {name} {
  if {[regexp {^(u_tile\d+)/} $name -> tile]} {
    return $tile
  }
  return top
}
proc classify {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    if {[string match TIE* [get_property [$pin instance] ref_name]]} {
      return tie
    }
    set net [$pin net]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    return missed
  }
  if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    return loadless
  }
  return missed
}

# Read the parasitics, the tile's once for each instance, and check that
# every driver of every instance has them
if {$::env(FLAT_PARASITICS) eq "none"} {
  note "parasitics none, pin loads only"
} else {
  # Keep a count instead of one line for each node that can't be placed
  suppress_msg 1652
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
  puts "flat: parasitics read, [expr {[clock seconds] - $start}] s"

  set drivers(top) [expr {[count_drivers [get_cells * -filter "ref_name != grs_tile"]] + [llength [all_inputs]]}]
  set tile_drivers [count_drivers [get_cells u_tile0/*]]
  foreach tile $tiles {
    set drivers($tile) $tile_drivers
  }

  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach level [concat top $tiles] {
    foreach kind {unannotated partial tie loadless} {
      set found($level,$kind) 0
    }
  }
  set section ""
  set expected(unannotated) -1
  set expected(partial) -1
  set listed(unannotated) 0
  set listed(partial) 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      set expected(unannotated) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      set expected(partial) $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      incr listed($section)
      set level [level_of $name]
      # Classify only while the misses are few; a SPEF that missed an
      # instance fails anyway
      if {$section eq "unannotated" && $found($level,unannotated) < 1000} {
        set kind [classify $name]
        if {$kind ne "missed"} {
          incr found($level,$kind)
          continue
        }
      }
      incr found($level,$section)
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
      continue
    } elseif {[string trim $line] ne ""} {
      stop "unparsed line in the parasitic annotation report: $line"
    }
  }
  foreach section {unannotated partial} {
    if {$expected($section) < 0 || $expected($section) != $listed($section)} {
      stop "parasitic annotation report lists $listed($section) $section drivers against a count of $expected($section)"
    }
  }
  foreach level [concat top $tiles] {
    set missed [expr {$found($level,unannotated) + $found($level,partial)}]
    set annotated [expr {$drivers($level) - $missed - $found($level,tie) - $found($level,loadless)}]
    note [format "parasitics %-7s %6d of %6d drivers annotated, %d without, %d in part, %d ties and %d unloaded drivers left out" \
      $level $annotated $drivers($level) $found($level,unannotated) $found($level,partial) $found($level,tie) $found($level,loadless)]
    if {$missed > 0 || $annotated <= 0} {
      lappend problems "$level has $missed drivers without full parasitics"
    }
  }
}

# Read the mode's constraints once the parasitics are in. With a built tree
# the clocks are propagated and the port budgets count from the mean arrival
# at every register, the tiles' included.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "flat: constraints $sdc read, [expr {[clock seconds] - $start}] s"

# Check that the top's scan_en reaches every tile's scan enables as a
# constant in mode func, since the tile constraints are not read here
if {$mode eq "func"} {
  set held 0
  foreach tile $tiles {
    set pins [get_pins -quiet -of_objects [get_nets $tile/scan_en] -filter "direction == input"]
    set loads [lsearch -all -inline -not -exact [lmap pin $pins {get_full_name $pin}] $tile/scan_en]
    if {[llength $loads] == 0} {
      lappend problems "$tile/scan_en drives nothing"
    }
    foreach load $loads {
      if {[sta::pin_sim_logic_value [get_pins $load]] eq "0"} {
        incr held
      } else {
        lappend problems "$load is not held at 0 in mode func"
      }
    }
  }
  note "scan_en held at 0 on $held loads of the tile scan_en pins"
}

# Group the paths by the level of their start and end. Inputs and outputs
# count as top, and clock gates end paths like registers.
set top_starts [all_inputs -no_clocks]
set top_ends [all_outputs]
set tile_starts {}
set tile_ends {}
foreach tile $tiles {
  set starts($tile) {}
}
foreach cell [all_registers] {
  set level [level_of [get_full_name $cell]]
  if {$level eq "top"} {
    lappend top_starts $cell
    lappend top_ends $cell
  } else {
    lappend starts($level) $cell
    lappend tile_starts $cell
  }
}
foreach tile $tiles {
  set ends($tile) [concat $starts($tile) [get_cells -quiet $tile/* -filter "ref_name =~ ICG*"]]
  lappend tile_ends {*}$ends($tile)
}
lappend top_ends {*}[get_cells -quiet * -filter "ref_name =~ ICG*"]
foreach tile $tiles {
  group_path -name tile -from $starts($tile) -to $ends($tile)
  set others [concat {*}[lmap other $tiles {expr {$other eq $tile ? "" : $ends($other)}}]]
  group_path -name tile_to_tile -from $starts($tile) -to $others
}
group_path -name top_to_tile -from $top_starts -to $tile_ends
group_path -name tile_to_top -from $tile_starts -to $top_ends
group_path -name top -from $top_starts -to $top_ends
puts "flat: path groups from [llength $top_starts] top and [llength $tile_starts] tile starts, [expr {[clock seconds] - $start}] s"

# Read the setup checks. Every line must be understood, and registers with
# no clock or endpoints with no check are misses.
with_output_to_variable setup_text { check_setup -verbose }
set unconstrained 0
set unclocked 0
set notes {}
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set unclocked $count
  } elseif {[regexp {^Warning: (.*)$} $line -> note]} {
    lappend notes $note
  } elseif {[regexp {^  \S} $line] || [string trim $line] eq ""} {
    continue
  } else {
    stop "unparsed line in check_setup: $line"
  }
}
note "$unconstrained unconstrained endpoints, $unclocked register clock pins without a clock"
foreach line $notes {
  note "check_setup: $line"
}
if {$unconstrained > 0} {
  lappend problems "$unconstrained unconstrained endpoints"
}
if {$unclocked > 0} {
  lappend problems "$unclocked register clock pins without a clock"
}

# Time every group: worst slack, total negative slack and failing endpoints
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
set groups [lsort [sta::path_group_names]]
note [format "groups %-14s %10s %10s %6s %10s %10s %6s" "" "setup wns" "setup tns" fails "hold wns" "hold tns" fails]
# Read each answer before the next search, which frees its paths. Groups
# without paths are left out.
set timed {}
foreach group $groups {
  set row {}
  foreach check {max min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $check -group_path_count 1]
    if {[llength $worst] == 0} {
      lappend row - - 0
      continue
    }
    set worst [ps [[lindex $worst 0] slack]]
    set failing [find_timing_paths -path_group [list $group] -path_delay $check -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $failing {
      set tns [expr {$tns + [$end slack]}]
    }
    lappend row $worst [ps $tns] [llength $failing]
    set side [expr {$check eq "max" ? "setup" : "hold"}]
    if {[llength $failing] > 0} {
      lappend problems "$side in group $group: [llength $failing] endpoints fail, worst $worst ps, total [ps $tns] ps"
    }
  }
  if {$row ne {- - 0 - - 0}} {
    lappend timed $group
    note [format "group %-14s %10s %10s %6s %10s %10s %6s" [string map {" " _} $group] {*}$row]
  }
}
foreach group {tile top_to_tile tile_to_top top} {
  if {$group ni $timed} {
    lappend problems "group $group has no timed path"
  }
}
note [format "total setup wns %s ps, tns %s ps, hold wns %s ps, tns %s ps" \
  [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
  [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]]]
puts "flat: timed, [expr {[clock seconds] - $start}] s"

# Write the report: checks, then the worst paths of every group
set channel [open $report w]
puts $channel "Flat timing of grs_top, mode $mode, corner $corner"
puts $channel "Netlists: $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST)"
if {$::env(FLAT_PARASITICS) eq "none"} {
  puts $channel "Parasitics: none"
} else {
  puts $channel "Parasitics: $::env(FLAT_TOP_SPEF), $::env(FLAT_TILE_SPEF) on each tile"
}
puts $channel "Clocks: $::env(FLAT_CLOCKS)\n"
puts $channel [join $findings "\n"]
foreach problem $problems {
  puts $channel "miss: $problem"
}
puts $channel "\n$setup_text"
close $channel
foreach group $timed {
  foreach check {max min} {
    set channel [open $report a]
    puts $channel "\nGroup $group, [expr {$check eq "max" ? "setup" : "hold"}]\n"
    close $channel
    report_checks -path_group [list $group] -path_delay $check -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $report
  }
}
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "flat: report $report written, [expr {[clock seconds] - $start}] s"

# Time the tile port groups for the table against the tile's views
if {$mode in $::env(FLAT_TABLE_MODES)} {
  source scripts/tile_port_groups.tcl
  report_tile_groups flat $tiles 0 $report
  puts "flat: tile port groups timed, [expr {[clock seconds] - $start}] s"
}

# End with the verdict
foreach problem $problems {
  puts "flat: miss: $problem"
}
if {[llength $problems] > 0} {
  puts "flat: FAIL"
  exit 1
}
puts "flat: PASS"
exit 0
