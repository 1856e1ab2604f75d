# Top timing models against flat timing

source flow/common/model_checks.tcl
source flow/handoff/model_arcs.tcl
set corner $::env(HANDOFF_CORNER)
set load $::env(HANDOFF_ARC_LOAD)
set tolerance $::env(HANDOFF_COMPARE_TOLERANCE)
set max_lib $::env(HANDOFF_MAX_LIB)
set min_lib $::env(HANDOFF_MIN_LIB)
set work $::env(HANDOFF_COMPARE_WORK)
puts "compare: corner $corner, models [file tail $max_lib] and [file tail $min_lib]"

# Stop on the first input that can't be read
proc stop {message} {
  puts "compare: $message"
  puts "compare: FAIL"
  exit 1
}
foreach file [list $max_lib $min_lib $::env(HANDOFF_FLAT) $::env(HANDOFF_TOP_NETLIST)] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}
if {[catch {source $::env(HANDOFF_FLAT)} message] || ![info exists flat_figures]} {
  stop "no flat figures in $::env(HANDOFF_FLAT): $message"
}
foreach {key value} [list corner $corner load $load] {
  if {[dict get $flat_figures $key] != $value} {
    stop "flat figures of $key [dict get $flat_figures $key], expected $value"
  }
}

# Instantiate the model in a wrapper with the ports of the top's netlist
set channel [open $::env(HANDOFF_TOP_NETLIST)]
set text [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $text]
if {[llength $declarations] == 0} {
  stop "no port declarations in $::env(HANDOFF_TOP_NETLIST)"
}
set names {}
set lines {}
foreach {all direction range name} $declarations {
  lappend names $name
  lappend lines "  $direction [string trim $range] $name;"
}
file mkdir $work
set wrapper $work/grs_top_chip_$corner.v
set channel [open $wrapper w]
puts $channel "module grs_top_chip ([join $names {, }]);"
puts $channel [join $lines "\n"]
puts $channel "  grs_top u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

# Read the late model for setup and the early one for hold, as a chip does
if {[catch {
  read_liberty -max $max_lib
  read_liberty -min $min_lib
  read_verilog $wrapper
  link_design grs_top_chip
} message]} {
  stop "the models can't be read or linked: $message"
}
set block [get_cells -quiet u_block]
if {[llength $block] != 1 || [get_property $block ref_name] ne "grs_top" || [get_property $block is_hierarchical]} {
  stop "u_block is not the grs_top model"
}
puts "compare: [llength $names] ports of the model linked"

# Clock the model's ports without uncertainty or derates, and give each
# input an input delay of the clock of its checks in the model. The clocks
# must be propagated: on an ideal clock OpenSTA takes the model's tree
# latency out of every clock-to-output arc.
dict for {clock period} [dict get $flat_figures periods] {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_input_transition [dict get $flat_figures clock_slew] [get_ports [dict keys [dict get $flat_figures periods]]]
set channel [open $max_lib]
set related {}
set pin ""
foreach line [split [read $channel] "\n"] {
  regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
  if {[regexp {^        related_pin : "([^"]+)";$} $line -> clock]} {
    dict set related $pin $clock
  }
}
close $channel
set by_clock {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[dict exists $related $name]} {
    dict lappend by_clock [dict get $related $name] $port
  }
}
dict for {clock ports} $by_clock {
  set_input_delay 0 -clock $clock $ports
}
set_load $load [all_outputs]

# Measure the model as flat timing was measured
set model [dict create]
dict set model hold [measure_input_checks hold [dict get $flat_figures low] model]
dict set model setup [measure_input_checks setup [dict get $flat_figures high] model]
dict set model late [measure_output_arcs max model]
dict set model early [measure_output_arcs min model]

# Port groups, as the chip meets them
set port_groups {
  cal      in  {cal_data* cal_valid*}
  trk_in   in  {trk_in*}
  trk_out  out {trk_out*}
  list     out {list_*}
  s_axi    in  {s_axi_*}
  s_axi    out {s_axi_*}
  reset    in  {rst_n axi_rst_n}
  scan     in  {scan_in*}
  scan     out {scan_out*}
}
proc port_group {name direction} {
  foreach {group side patterns} $::port_groups {
    if {$side ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return "$group $side"
      }
    }
  }
  return ""
}

# Compare every port: the margin is how much worse the model is for the
# chip than flat timing, so a negative margin is an optimistic model
set misses {}
set worst {}
set optimistic {}
set optimistic_worst {}
foreach {kind direction column} {setup in setup hold in hold late out setup early out hold} {
  set flat [dict get $flat_figures $kind]
  set measured [dict get $model $kind]
  foreach name [lsort -unique [concat [dict keys $flat] [dict keys $measured]]] {
    set group [port_group $name $direction]
    if {$group eq ""} {
      lappend misses "$name has a $kind figure and no port group"
      continue
    }
    if {![dict exists $measured $name]} {
      lappend misses "$name has a flat $kind figure and none in the model"
      continue
    }
    if {![dict exists $flat $name]} {
      lappend misses "$name has a $kind figure in the model and none flat"
      continue
    }
    foreach index {0 1} edge {rise fall} {
      set model_value [lindex [dict get $measured $name] $index]
      set flat_value [lindex [dict get $flat $name] $index]
      set margin [expr {$kind eq "early" ? $flat_value - $model_value : $model_value - $flat_value}]
      set key [list $group $column]
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $margin $model_value $flat_value $name $edge]
      }
      if {$margin < -$tolerance} {
        set key [list $group $kind]
        dict incr optimistic $key
        if {![dict exists $optimistic_worst $key] || $margin < [lindex [dict get $optimistic_worst $key] 0]} {
          dict set optimistic_worst $key [list $margin $model_value $flat_value $name $edge]
        }
      }
    }
  }
}
dict for {key count} $optimistic {
  lassign $key group kind
  lassign [dict get $optimistic_worst $key] margin model_value flat_value name edge
  lappend misses [format "%s %s: %d edges optimistic, worst %s %s, model %.1f, flat %.1f, by %.1f ps" \
    $group $kind $count $name $edge $model_value $flat_value [expr {-$margin}]]
}

# Write the table: the worst port of each group and column
set rows {}
foreach {group side patterns} $port_groups {
  set row [format "%-8s %-4s" $group $side]
  foreach column {setup hold} {
    set key [list "$group $side" $column]
    if {![dict exists $worst $key]} {
      lappend misses "group $group $side has no $column figure"
      append row [format " | %8s %8s %7s  %-22s" - - - -]
      continue
    }
    lassign [dict get $worst $key] margin model_value flat_value name edge
    set mark [expr {$margin < -$tolerance ? "*" : " "}]
    append row [format " | %8.1f %8.1f %7.1f%s %-22s" $model_value $flat_value $margin $mark "$name $edge"]
  }
  lappend rows $row
}
set table [open $::env(HANDOFF_OUT) w]
foreach channel [list stdout $table] {
  puts $channel "Top model against flat timing at $corner, ps: input setup and hold checks, clock-to-output delay late (setup) and early (hold) at $load fF"
  puts $channel "Margin is model minus flat for checks and late delays, flat minus model for early delays; * marks a model optimistic by over $tolerance ps"
  puts $channel [format "%-8s %-4s | %-49s | %-49s" group dir "setup: model, flat, margin, worst port" "hold: model, flat, margin, worst port"]
  puts $channel [join $rows "\n"]
  foreach miss [lrange $misses 0 39] {
    puts $channel "compare: miss: $miss"
  }
  if {[llength $misses] > 40} {
    puts $channel "compare: [llength $misses] misses in all, the first 40 listed"
  }
  puts $channel [expr {[llength $misses] > 0 ? "compare: FAIL" : "compare: PASS"}]
}
close $table
exit [expr {[llength $misses] > 0}]
