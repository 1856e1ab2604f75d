# Shared steps of the IR check

# Read key, density (transitions per second) and duty from a file of
# scripts/ir_activity.py
proc read_activity {path} {
  set activity [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line key density duty
    dict set activity $key [list $density $duty]
  }
  close $file
  if {[dict size $activity] == 0} {
    error "activity: $path is empty"
  }
  return $activity
}

# Annotate a pin or an input port. set_power_activity takes a density per
# library time unit (ps in the kit), the files hold one per second.
proc annotate {option object density duty} {
  set_power_activity $option $object -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
}

# Annotate the input ports but clocks, then the outputs of every flop and
# clock gate. Their instance names keep the RTL's register names, so
# u_list_drain.drain_cand[264]_reg is bit 264 of drain_cand in u_list_drain.
# Returns the annotated ports and outputs and the outputs without a match.
proc annotate_activity {activity} {
  set ports 0
  foreach port [get_ports -filter "direction == input"] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set name [get_full_name $port]
    if {![dict exists $activity $name]} {
      error "activity: no activity for input port $name"
    }
    annotate -input_ports $port {*}[dict get $activity $name]
    incr ports
  }

  set outputs 0
  set missing 0
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(DFF|SDF|ICG)} $master]} continue
    set path [string map {/ .} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set output [get_property $pin lib_pin_name]
      if {[string match ICG* $master]} {
        set key $path.$output
      } else {
        regsub {_reg$} $path {} key
      }
      if {![dict exists $activity $key]} {
        incr missing
        continue
      }
      lassign [dict get $activity $key] density duty
      if {$output eq "QN"} {
        set duty [expr {1.0 - $duty}]
      }
      annotate -pins $pin $density $duty
      incr outputs
    }
  }
  return [list $ports $outputs $missing]
}

# Fail when more than one register output in twenty has no match, because
# the power would then rest on propagated guesses
proc check_annotation {stage counts} {
  lassign $counts ports outputs missing
  puts [format "%s: activity on %d input ports and %d register and clock-gate outputs, %d without a match" \
    $stage $ports $outputs $missing]
  if {$outputs == 0 || $missing > 0.05 * ($outputs + $missing)} {
    error "$stage: too few register outputs matched the workload trace"
  }
}

# Connect cells that were added after the power grid, such as placement's
# buffers, by the database's own rules. The flow connects them before
# routing, and left open they would draw no current in the analysis.
proc connect_supplies {stage} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        break
      }
    }
  }
  if {$open > 0} {
    global_connect
    puts "$stage: $open instances had an open supply pin, connected by the global connection rules"
  }
}

# Count the pins with activity set by annotate_activity against all pins,
# from report_activity_annotation. Returns annotated and total.
proc annotated_pins {stage} {
  utl::teeStringBegin
  report_activity_annotation
  set report [utl::teeStringEnd]
  set annotated 0
  set total 0
  foreach line [split $report \n] {
    if {[regexp {^\s*$} $line]} continue
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      error "$stage: unread line '$line' in report_activity_annotation"
    }
    incr total $count
    if {$source ne "unannotated"} {
      incr annotated $count
    }
  }
  if {$total == 0} {
    error "$stage: report_activity_annotation counted no pins"
  }
  return [list $annotated $total]
}

# Find the worst node of a rail in a voltage file of analyze_power_grid,
# the lowest on VDD and the highest on VSS, among the named instances or
# all. Returns the drop, then instance, layer, x and y in um.
proc worst_node {path net supply {instances {}}} {
  set file [open $path]
  gets $file
  set worst -1.0
  set where {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {$terminal ne $net} continue
    if {$instances ne {} && $inst ni $instances} continue
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst $layer $x $y]
    }
  }
  close $file
  if {$where eq {}} {
    error "no $net node in $path"
  }
  return [concat [list $worst] $where]
}
