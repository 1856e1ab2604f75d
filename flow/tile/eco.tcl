# Tile slew ECO

source flow/common/asap7.tcl
source flow/tile/corners.tcl
set out $::env(TILE_DIR)
set reports $out/reports
set_thread_count $::env(TILE_BACK_THREADS)

read_tile_corners {slow fast}
read_db $out/5_2_droute.odb
set_asap7_rules
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal M2-M6 -clock M4-M6

# List the load pins whose slew passes the ECO's limit, from a report
proc slow_pins {report} {
  report_check_types -max_slew -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

# Hold the ECO to 97% of the kit's 320 ps slew limit. Routed, the sorter's
# widest placement buffer (38 loads) reached 323.5 ps at FF, 1% over, on its
# far loads, which detailed routing had spread further than global routing.
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_eco_before.spef
}
set_max_transition 310 [current_design]
set pins [slow_pins $reports/eco_slew_before.rpt]
puts "eco: [llength $pins] load pins over 310 ps before the ECO"

# Group the pins by net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set by_net [dict create]
foreach name $pins {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name in the database"
  }
  dict lappend by_net [[$iterm getNet] getName] $iterm
}

# Snapshot the global routes, so that only the changed nets route again
global_route -start_incremental

# Clone each net's driver next to its slow loads. The clone takes the loads
# nearer to it than to the driver, the slow ones always.
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set touched {}
set clones {}
set index 0
dict for {net_name slow} $by_net {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: net $net_name has no cell driver"
  }
  set source_inst [$driver getInst]
  set inputs {}
  foreach iterm [$source_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "eco: driver [$source_inst getName] of $net_name is not a buffer or inverter"
  }
  set input [lindex $inputs 0]

  # Place the clone at the slow loads' centre
  set sum_x 0
  set sum_y 0
  foreach iterm $slow {
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set clone_x [expr {$sum_x / [llength $slow]}]
  set clone_y [expr {$sum_y / [llength $slow]}]
  set prefix [file dirname [$source_inst getName]]
  set prefix [expr {$prefix eq "." ? "" : "$prefix/"}]
  set clone [odb::dbInst_create $block [$source_inst getMaster] "${prefix}eco_slew_$index"]
  set clone_net [odb::dbNet_create $block "${prefix}eco_slew_net_$index"]
  $clone setLocation $clone_x $clone_y
  $clone setPlacementStatus PLACED
  [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net

  # Move the loads that lie nearer the clone
  lassign [centre $driver] driver_x driver_y
  set moved 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [centre $iterm] x y
    set to_clone [expr {abs($x - $clone_x) + abs($y - $clone_y)}]
    set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {[lsearch -exact $slow $iterm] >= 0 || $to_clone < $to_driver} {
      $iterm disconnect
      $iterm connect $clone_net
      incr moved
    }
  }
  puts [format "eco: %s drives %d of the %d loads of %s from (%.2f, %.2f) um" [$clone getName] $moved \
    [expr {[llength [$net getITerms]] + $moved - 1}] $net_name [expr {double($clone_x) / $dbu}] \
    [expr {double($clone_y) / $dbu}]]
  lappend touched $net $clone_net [$input getNet]
  lappend clones $clone
  incr index
}
if {![llength $clones]} {
  puts "eco: nothing to mend"
}

# Legalize the clones alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clones $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the changed nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
puts "eco: [detailed_route_num_drvs] violations after detailed routing"

write_db $out/5_3_eco.odb
