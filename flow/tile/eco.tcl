# Tile slew ECO by threshold-voltage swap, on the routed database
#
# The flavours of an ASAP7 cell share one footprint and one set of pin
# shapes, so a swap needs no new routing. Where a load pin's slew passes the
# kit's limit, every load of that net goes to the flavour whose pin has
# the least capacitance, and then, if the net still passes the kit's limit,
# its driver goes to SLVT unless that costs hold at FF.

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source scripts/vt_share.tcl
source flow/common/net_names.tcl
set out $::env(TILE_DIR)
set reports $out/reports
set_thread_count $::env(TILE_BACK_THREADS)
file mkdir $reports

read_tile_corners {slow fast}
read_db $out/5_2_droute.odb
rename_nets_apart eco
set_asap7_rules

# Read the extraction, the same at every corner, ahead of the constraints,
# as sign-off does: the port budgets take their reference register from the
# arrivals seen when the SDC is read
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_extract.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# The kit's slew limit, which is also the ECO's threshold (ps). The ECO
# reads the same extraction as sign-off (323.5 ps on the worst pin in both),
# and a threshold of 312 ps swapped 69 scan flops on a scan_en branch at
# 316 ps, which cost 6.5 ps of setup at SS.
set limit 320.0
set threshold $limit

# List the pins whose slew passes a limit, from a report at that limit
proc slow_pins {limit report} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unparsed line in $report: $line"
    }
  }
  close $file
  return $pins
}

# Worst slew over the pins of a net, at any corner (ps)
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Input capacitance of a library cell's pin, the largest over the corners
proc pin_cap {cell pin} {
  set worst 0.0
  foreach lib_cell [get_lib_cells */$cell] {
    set lib_pin [get_lib_pins -of_objects $lib_cell -filter "name == $pin"]
    if {$lib_pin ne ""} {
      set cap [get_property $lib_pin capacitance]
      if {$cap > $worst} {
        set worst $cap
      }
    }
  }
  return $worst
}

report_tile_slack eco_before
set hold_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set pins [slow_pins $threshold $reports/eco_slew_before.rpt]
puts "eco: [llength $pins] pins over $threshold ps before the ECO"

# Group the pins by net
set nets {}
foreach name $pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    error "eco: pin $name has no net"
  }
  set net_name [get_full_name $net]
  if {[lsearch -exact $nets $net_name] < 0} {
    lappend nets $net_name
  }
}

set swaps 0
foreach net_name $nets {
  set net [get_nets $net_name]
  set before [net_slew $net]
  set driver ""
  set loads 0
  foreach pin [get_pins -of_objects $net] {
    set inst [$pin instance]
    set cell [get_name [$inst cell]]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $cell -> base flavour]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver [list [get_full_name $inst] $base $flavour]
      continue
    }
    # The flavour with the least capacitance on this pin
    set pin_name [get_name [$pin liberty_port]]
    set best $flavour
    set best_cap [pin_cap $cell $pin_name]
    foreach other {L R SL} {
      set cap [pin_cap ${base}_ASAP7_75t_$other $pin_name]
      if {$cap > 0 && $cap < $best_cap} {
        set best $other
        set best_cap $cap
      }
    }
    if {$best ne $flavour} {
      replace_cell [get_full_name $inst] ${base}_ASAP7_75t_$best
      incr loads
      incr swaps
    }
  }
  set after_loads [net_slew $net]
  set driver_note "driver kept"
  if {$after_loads > $limit && $driver ne ""} {
    lassign $driver inst base flavour
    if {$flavour ne "SL"} {
      replace_cell $inst ${base}_ASAP7_75t_SL
      set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
      if {$hold < 0 && $hold < $hold_before} {
        replace_cell $inst ${base}_ASAP7_75t_$flavour
        set driver_note "driver $inst kept ${flavour}VT: SLVT gave FF hold [format %.1f $hold] ps"
      } else {
        set driver_note "driver $inst ${flavour} to SL"
        incr swaps
      }
    }
  }
  puts [format "eco: %s worst slew %.1f ps, %.1f ps with %d loads swapped, %.1f ps at the end (%s)" \
    $net_name $before $after_loads $loads [net_slew $net] $driver_note]
}

set after [slow_pins $limit $reports/eco_slew_after.rpt]
puts "eco: $swaps cells swapped, [llength $after] pins over the $limit ps limit after the ECO"
report_tile_slack eco_after
check_vt_share eco

write_db $out/5_3_eco.odb
