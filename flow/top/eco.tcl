# Top threshold-voltage ECO on the routed database

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/top/corners.tcl
source scripts/vt_share.tcl
source flow/common/net_names.tcl
set out $::env(TOP_DIR)
set reports $out/reports
set_thread_count $::env(TOP_BACK_THREADS)
file mkdir $reports

read_top_corners {slow fast}
read_db $out/5_3_route_fix.odb
rename_nets_apart eco
set_asap7_rules

# Read the extraction, the constraints and the extraction again, as
# sign-off does
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/5_4_extract.spef
  }
}
read_extraction
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_extraction

# The flavours of an ASAP7 cell share one footprint and one set of pin
# shapes, so the swaps below change no wire. The margins are those that
# sign-off is meant to keep: setup 1% of the clk period, hold 3 ps, and
# slew 5% inside every limit, the tile's input pins included.
set setup_margin [expr {0.01 * [get_property [get_clocks clk] period]}]
set hold_margin 3.0
set slew_margin 0.05

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

proc hold_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}

proc split_cell {inst} {
  set cell [get_name [[get_cells $inst] cell]]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $cell -> base flavour]} {
    return {}
  }
  return [list $base $flavour]
}

# Pins within the slew margin of their limit, from the worst hundred pins
# at each corner: a list of {pin slew limit}
proc slow_pins {report} {
  set found [dict create]
  foreach corner {slow fast} {
    report_check_types -max_slew -max_count 100 -scenes $corner > $report.$corner
    set file [open $report.$corner]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
        if {$slack < $::slew_margin * $limit && ![dict exists $found $pin]} {
          dict set found $pin [list $slew $limit]
        }
      }
    }
    close $file
  }
  return $found
}

# Endpoints below a slack, each with the instances on the data path of its
# worst path, from the endpoint back
proc failing_paths {path_delay scene slack_max} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene -slack_max $slack_max \
      -group_path_count 200 -endpoint_path_count 1] {
    set insts {}
    set start [get_full_name [get_property $path_end startpoint]]
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $start} break
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_full_name [$pin instance]]
      if {![string match u_tile* $inst] && [lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
    lappend found [list [get_full_name [get_property $path_end endpoint]] $insts]
  }
  return $found
}

# Swap one cell and keep the swap where the goal improves (the slack of an
# endpoint, or a slew) and setup and hold keep their margins, or lose none
proc try_swap {inst flavour goal {endpoint ""}} {
  lassign [split_cell $inst] base old
  if {$base eq "" || $old eq $flavour} {
    return 0
  }
  set setup_before [setup_slack]
  set hold_before [hold_slack]
  switch $goal {
    setup {set before [get_property [get_pins $endpoint] slack_max]}
    hold {set before [get_property [get_pins $endpoint] slack_min]}
  }
  replace_cell $inst ${base}_ASAP7_75t_$flavour
  set setup [setup_slack]
  set hold [hold_slack]
  set setup_kept [expr {$setup >= min($::setup_margin, $setup_before)}]
  set hold_kept [expr {$hold >= min($::hold_margin, $hold_before)}]
  switch $goal {
    setup {set keep [expr {[get_property [get_pins $endpoint] slack_max] > $before && $hold_kept}]}
    hold {set keep [expr {[get_property [get_pins $endpoint] slack_min] > $before && $setup_kept}]}
    default {set keep [expr {$setup_kept && $hold_kept}]}
  }
  if {!$keep} {
    replace_cell $inst ${base}_ASAP7_75t_$old
    return 0
  }
  return 1
}

report_tile_slack eco_before
set pins_before [slow_pins $reports/eco_slew_before.rpt]
puts "eco: [dict size $pins_before] pins within [expr {round(100 * $slew_margin)}]% of their slew limit before the ECO"

# Record every instance's master, to prove that no footprint changes
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Mend slew: each load of the net to the flavour with the least pin
# capacitance (RVT), then the driver to SLVT where it still passes
set swaps 0
dict for {pin figures} $pins_before {
  if {[get_pins -quiet $pin] eq ""} {
    puts "eco: $pin is a port, left as it is"
    continue
  }
  set net [get_nets -of_objects [get_pins $pin]]
  foreach other [get_pins -of_objects $net] {
    set inst [get_full_name [$other instance]]
    if {[string match u_tile* $inst]} continue
    if {[get_property $other direction] eq "output"} {
      set driver $inst
    } else {
      incr swaps [try_swap $inst R slew]
    }
  }
  if {[info exists driver]} {
    if {[dict exists [slow_pins $reports/eco_slew_check.rpt] $pin]} {
      incr swaps [try_swap $driver SL slew]
    }
    unset driver
  }
}
puts "eco: $swaps cells swapped for slew"

# Mend setup: cells on the worst paths to LVT, then SLVT
set swaps 0
foreach flavour {L SL} {
  foreach path [failing_paths max slow $setup_margin] {
    lassign $path endpoint insts
    foreach inst $insts {
      if {[get_property [get_pins $endpoint] slack_max] >= $setup_margin} break
      incr swaps [try_swap $inst $flavour setup $endpoint]
    }
  }
}
puts [format "eco: %d cells swapped for setup, WNS %.1f ps at SS" $swaps [setup_slack]]

# Mend hold: cells on the worst hold paths to RVT
set swaps 0
foreach path [failing_paths min fast $hold_margin] {
  lassign $path endpoint insts
  foreach inst $insts {
    if {[get_property [get_pins $endpoint] slack_min] >= $hold_margin} break
    incr swaps [try_swap $inst R hold $endpoint]
  }
}
puts [format "eco: %d cells swapped for hold, WNS %.1f ps at FF" $swaps [hold_slack]]

# Hold every change to its footprint
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: new instance $name"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $before {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $after {}]} {
      error "eco: $name changed footprint from $before to $after"
    }
    incr changed
  }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "eco: [expr {[dict size $masters] - [llength [$block getInsts]]}] instances removed"
}
puts "eco: $changed cells changed flavour, none changed footprint"

# Report what is left
report_tile_slack eco_after
set pins_after [slow_pins $reports/eco_slew_after.rpt]
puts "eco: [dict size $pins_after] pins within [expr {round(100 * $slew_margin)}]% of their slew limit after the ECO"
dict for {pin figures} $pins_after {
  puts "eco: $pin slew [lindex $figures 0] ps, limit [lindex $figures 1] ps"
}
check_vt_share eco

# Save; the hold ECO that follows places the delay cells and the fill
check_placement -verbose
global_connect
report_design_area
write_db $out/5_4_eco.odb
