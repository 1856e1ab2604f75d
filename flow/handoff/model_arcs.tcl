# Clock-to-output arcs of the top's timing models

# Measure the late (max) or early (min) delay from the clock port's edge to
# every output port in ps, with the SDC's derates and the load in the
# session: {pin {rise fall clock}}. Only arcs from a rising clock edge are
# expected, and a path from an input to an output stops the measurement,
# since the models would carry it underated.
proc measure_output_arcs {min_max prefix} {
  find_timing_paths -path_delay $min_max
  set arcs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set delays {}
    set clocks {}
    foreach rf {rise fall} {
      set found {}
      set paths [$vertex path_iterator $rf $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
          continue
        }
        if {[string match "* input *" "$tag "]} {
          error "$prefix: a path from an input reaches $name ($tag)"
        }
        if {$mark ne "^"} {
          error "$prefix: $name is launched on a falling edge of $clock"
        }
        lappend clocks $clock
        set delay [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
        if {$found eq "" || ($min_max eq "max" ? $delay > $found : $delay < $found)} {
          set found $delay
        }
      }
      $paths finish
      if {$found ne ""} {
        lappend delays $found
      }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] > 1} {
      error "$prefix: $name is launched by several clocks: $clocks"
    }
    if {[llength $delays] == 2} {
      dict set arcs $name [concat $delays $clocks]
    }
  }
  puts [format "%s: %d outputs with %s clock-to-output delays" $prefix [dict size $arcs] \
    [expr {$min_max eq "max" ? "late" : "early"}]]
  return $arcs
}

# Value of a table over load at one load, by linear interpolation, or
# extrapolation beyond its ends as STA does
proc table_at {index values load} {
  if {[llength $index] <= 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Shift every clock-to-output delay table of a written model so that it
# gives the measured delay at the measured load, and rename its library.
# The table's slope over load, that of the output's driver, is kept. A
# chip looks the table up at its own load plus the pin's capacitance, so
# the shift is taken there.
proc write_output_arcs {path arcs load library} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set result {}
  set pin ""
  set related ""
  set type ""
  set edge ""
  set index {}
  set replaced 0
  set renamed 0
  foreach line $lines {
    if {[regexp {^library \(\S+\) \{$} $line]} {
      set line "library ($library) \{"
      incr renamed
    }
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      set type ""
      set capacitance 0.0
    }
    regexp {^      capacitance : ([-0-9.]+);$} $line -> capacitance
    regexp {^        related_pin : "([^"]+)";$} $line -> related
    if {[regexp {^        timing_type : (\S+);$} $line -> type]} {
      if {[dict exists $arcs $pin] && $type ni {rising_edge setup_rising hold_rising}} {
        error "model: $pin has an arc of type $type, which is not measured"
      }
    }
    if {$type eq "rising_edge" && [regexp {^        cell_(rise|fall)\(\S+\) \{$} $line -> edge]} {
      if {![dict exists $arcs $pin]} {
        error "model: $pin has a clock-to-output arc but none was measured"
      }
      if {$related ne [lindex [dict get $arcs $pin] 2]} {
        error "model: $pin has an arc from $related, measured from [lindex [dict get $arcs $pin] 2]"
      }
      set index {}
    } elseif {$edge ne "" && [regexp {^          index_1\("([^"]+)"\);$} $line -> text]} {
      set index [lmap value [split $text ","] {string trim $value}]
    } elseif {$edge ne "" && [regexp {^          values\("([^"]+)"\);$} $line -> text]} {
      set values [lmap value [split $text ","] {string trim $value}]
      if {[llength $index] != [llength $values] && !([llength $index] == 0 && [llength $values] == 1)} {
        error "model: the $edge delay table of $pin has [llength $values] values over [llength $index] loads"
      }
      set measured [lindex [dict get $arcs $pin] [expr {$edge eq "rise" ? 0 : 1}]]
      set offset [expr {$measured - [table_at $index $values [expr {$load + $capacitance}]]}]
      set line [format {          values("%s");} [join [lmap value $values {format %.5f [expr {$value + $offset}]}] ","]]
      set edge ""
      incr replaced
    }
    lappend result $line
  }

  # Count the arcs: a rise and a fall table for every measured pin
  set expected [expr {2 * [dict size $arcs]}]
  if {$replaced != $expected || $renamed != 1} {
    error "model: replaced $replaced clock-to-output tables in $path, expected $expected"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "model: $replaced clock-to-output tables written to [file tail $path] at $load fF"
}

# Take for every pin and edge the figure that is worse for the chip, the
# larger of the two (checks and late delays) or the smaller (early
# delays). Both sets must name the same pins on the same clocks.
proc worse_for_chip {kind own flat prefix} {
  if {[lsort [dict keys $own]] ne [lsort [dict keys $flat]]} {
    error "$prefix: the $kind figures name [dict size $own] pins, flat timing [dict size $flat]"
  }
  set result {}
  set raised 0
  set most 0.0
  dict for {pin values} $own {
    lassign $values rise fall clock
    lassign [dict get $flat $pin] flat_rise flat_fall flat_clock
    if {$clock ne $flat_clock} {
      error "$prefix: $pin has its $kind figure on $clock, flat on $flat_clock"
    }
    set worse {}
    foreach value [list $rise $fall] flat_value [list $flat_rise $flat_fall] {
      set pick [expr {$kind eq "early" ? min($value, $flat_value) : max($value, $flat_value)}]
      if {$pick != $value} {
        incr raised
        set most [expr {max($most, abs($pick - $value))}]
      }
      lappend worse $pick
    }
    dict set result $pin [concat $worse $clock]
  }
  puts [format "%s: %d %s edges taken from flat timing, by up to %.1f ps" $prefix $raised $kind $most]
  return $result
}
