# Input checks of the tile views

# Slew range at the data input pins in ps, for each corner. Every view
# carries the top of its range as max_transition on each data input.
set view_slew_range {slow {8 30} typical {6 25} fast {4 20}}
# Slew at the clock pin in ps for each corner: the views are written at the
# first figure, near what the top's tree delivers, and the second is the
# pin's limit. The tile's insertion delay grows by about 0.2 ps for each ps
# of clock slew.
set view_clock_slew {slow {20 30} typical {16 25} fast {14 25}}

# Read the view SDC without its driving cell, so that each data input is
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

# Measure the setup or hold check of every data input at one slew, in ps,
# with the SDC's derates: {pin {rise fall}} for the pins that reach a
# register. write_timing_model leaves the derates out, so its own checks
# are optimistic by them.
proc measure_input_checks {check slew} {
  set inputs [all_inputs -no_clocks]
  set min_max [expr {$check eq "setup" ? "max" : "min"}]

  # Take the clock's period less its uncertainty (setup), or the hold
  # uncertainty, from the worst input path
  set end [lindex [find_timing_paths -from $inputs -path_delay $min_max -sort_by_slack] 0]
  if {$end eq ""} {
    error "views: no $check path from the inputs"
  }
  if {$check eq "setup"} {
    set constant [expr {[$end data_required_time] - [$end target_clk_delay] + [$end margin]}]
  } else {
    set constant [expr {[$end data_required_time] - [$end target_clk_delay] - [$end margin]}]
  }
  set constant [sta::time_sta_ui $constant]

  # Clear the arrivals that the search from the inputs left on their pins
  # with a search of the whole design, then read every pin's slack
  find_timing_paths -path_delay $min_max
  set_input_transition $slew $inputs
  set timing {}
  foreach port $inputs {
    set pin [sta::get_port_pin $port]
    foreach rf {rise fall} {
      set slack [get_property $port slack_${min_max}_$rf]
      if {$slack eq "INF" || abs($slack) > 1e6} {
        break
      }
      dict lappend timing [get_full_name $port] $slack [input_arrival $pin $rf $min_max]
    }
  }

  # Turn each pin's slack into its margin against the clock pin
  set checks {}
  dict for {name values} $timing {
    if {[llength $values] != 4} {
      continue
    }
    set margins {}
    foreach {slack arrival} $values {
      if {$check eq "setup"} {
        lappend margins [expr {$constant - $slack - $arrival}]
      } else {
        lappend margins [expr {$arrival - $constant - $slack}]
      }
    }
    dict set checks $name $margins
  }
  puts [format "view: %d inputs with a %s check at %s ps" [dict size $checks] $check $slew]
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
# Every input check that write_timing_model wrote must be replaced.
proc write_input_checks {path setup hold max_slew clock_slew} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set result {}
  set pin ""
  set type ""
  set edge ""
  set replaced 0
  set limited 0
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      set type ""
    }
    regexp {^        timing_type : (setup|hold)_rising;$} $line -> type
    if {[regexp {^      direction : input;$} $line]} {
      lappend result $line
      set limit [expr {$pin eq "clk" ? $clock_slew : $max_slew}]
      set line "      max_transition : [format %.1f $limit];"
      incr limited
    } elseif {$type ne "" && [regexp {^        (rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
      set table [expr {$type eq "setup" ? $setup : $hold}]
      if {![dict exists $table $pin]} {
        error "views: $pin has a $type check in the model but none was measured"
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
