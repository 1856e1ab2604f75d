# Input checks of timing models

# Read a model's SDC without its driving cell, so that each data input is
# driven by set_input_transition alone and no driver delay enters a check
proc read_view_sdc {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regsub -all -line {^set_driving_cell .*$} $text {} text]
  if {$count != 1} {
    error "views: expected one set_driving_cell in $path, found $count"
  }
  set stripped [file tempfile name view_sdc.tcl]
  puts $stripped $text
  close $stripped
  read_sdc $name
  file delete $name
}

# Clock of the arrivals at an input port, or nothing for a port without one
proc input_clock {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock]} {
      lappend found $clock
    }
  }
  $paths finish
  return [lsort -unique $found]
}

# Whether anything is connected to an input port. OpenSTA can give a port
# without loads a hold slack, which is no check.
proc port_has_loads {port} {
  set net [[[sta::get_port_pin $port] term] net]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
}

# Measure the setup or hold check of every data input at one slew, in ps,
# with the SDC's derates: {pin {rise fall clock}} for the pins that reach a
# register. write_timing_model leaves the derates out, so its own checks
# are optimistic by them. The inputs are taken by the clock of their input
# delay, and each such group must be captured by that clock alone.
proc measure_input_checks {check slew {prefix view}} {
  set inputs [all_inputs -no_clocks]
  set min_max [expr {$check eq "setup" ? "max" : "min"}]

  # Group the inputs by clock, from the arrivals of a whole search
  find_timing_paths -path_delay $min_max
  set groups {}
  foreach port $inputs {
    set clocks [input_clock [sta::get_port_pin $port]]
    if {[llength $clocks] > 1} {
      error "$prefix: [get_full_name $port] has input delays of several clocks: $clocks"
    }
    if {[llength $clocks] == 1 && [port_has_loads $port]} {
      dict lappend groups [lindex $clocks 0] $port
    }
  }
  if {[dict size $groups] == 0} {
    error "$prefix: no input has an input delay"
  }

  # Take the clock's period less its uncertainty (setup), or the hold
  # uncertainty, from the worst input path of each group. With one group
  # the search starts from every input, as the tile's views always did.
  set constants {}
  dict for {clock ports} $groups {
    set from [expr {[dict size $groups] == 1 ? $inputs : $ports}]
    set end [lindex [find_timing_paths -from $from -path_delay $min_max -sort_by_slack] 0]
    if {$end eq ""} {
      error "$prefix: no $check path from the inputs of $clock"
    }
    set target [get_name [$end target_clk]]
    if {$target ne $clock} {
      error "$prefix: the worst $check path from the inputs of $clock ends at $target"
    }
    if {$check eq "setup"} {
      set constant [expr {[$end data_required_time] - [$end target_clk_delay] + [$end margin]}]
    } else {
      set constant [expr {[$end data_required_time] - [$end target_clk_delay] - [$end margin]}]
    }
    dict set constants $clock [sta::time_sta_ui $constant]
  }

  # Clear the arrivals that the search from the inputs left on their pins
  # with a search of the whole design, then read every pin's slack
  find_timing_paths -path_delay $min_max
  set_input_transition $slew $inputs
  set timing {}
  dict for {clock ports} $groups {
    foreach port $ports {
      set pin [sta::get_port_pin $port]
      foreach rf {rise fall} {
        set slack [get_property $port slack_${min_max}_$rf]
        if {$slack eq "INF" || abs($slack) > 1e6} {
          break
        }
        dict lappend timing [get_full_name $port] $slack [input_arrival $pin $rf $min_max]
      }
    }
  }

  # Turn each pin's slack into its margin against the clock pin
  set checks {}
  dict for {clock ports} $groups {
    set constant [dict get $constants $clock]
    foreach port $ports {
      set name [get_full_name $port]
      if {![dict exists $timing $name] || [llength [dict get $timing $name]] != 4} {
        continue
      }
      set margins {}
      foreach {slack arrival} [dict get $timing $name] {
        if {$check eq "setup"} {
          lappend margins [expr {$constant - $slack - $arrival}]
        } else {
          lappend margins [expr {$arrival - $constant - $slack}]
        }
      }
      dict set checks $name [concat $margins $clock]
    }
  }
  puts [format "%s: %d inputs with a %s check at %s ps" $prefix [dict size $checks] $check $slew]
  return $checks
}

# Arrival of a rise or fall at an input port in ps
proc input_arrival {pin rf min_max} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $rf $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($min_max eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  $paths finish
  if {$found eq ""} {
    error "views: no arrival at [get_full_name $pin]"
  }
  return $found
}

# Put the measured checks and the slew limits into the written Liberty.
# Every input check that write_timing_model wrote must be replaced, against
# the clock that it was measured on.
proc write_input_checks {path setup hold max_slew clock_slew {clock_pins clk}} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set result {}
  set pin ""
  set type ""
  set edge ""
  set related ""
  set replaced 0
  set limited 0
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      set type ""
    }
    regexp {^        related_pin : "([^"]+)";$} $line -> related
    regexp {^        timing_type : (setup|hold)_rising;$} $line -> type
    if {[regexp {^      direction : input;$} $line]} {
      lappend result $line
      set limit [expr {$pin in $clock_pins ? $clock_slew : $max_slew}]
      set line "      max_transition : [format %.1f $limit];"
      incr limited
    } elseif {$type ne "" && [regexp {^        (rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
      set table [expr {$type eq "setup" ? $setup : $hold}]
      if {![dict exists $table $pin]} {
        error "views: $pin has a $type check in the model but none was measured"
      }
      set clock [lindex [dict get $table $pin] 2]
      if {$related ne $clock} {
        error "views: $pin has a $type check on $related in the model, measured on $clock"
      }
    } elseif {$edge ne "" && [regexp {^          values\("[-0-9.]+"\);$} $line]} {
      set value [lindex [dict get $table $pin] [expr {$edge eq "rise" ? 0 : 1}]]
      set line [format {          values("%.5f");} $value]
      set edge ""
      incr replaced
    }
    lappend result $line
  }

  # Count the checks: two edges of setup and hold for every measured pin
  set expected [expr {2 * ([dict size $setup] + [dict size $hold])}]
  if {$replaced != $expected} {
    error "views: replaced $replaced input checks in $path, expected $expected"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "view: $replaced input checks and $limited slew limits written to [file tail $path]"
}
