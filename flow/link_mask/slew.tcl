# Link mask ECO: repeaters on the new nets whose routed wires run long
#
# repair_design estimates a net as a Steiner tree straight across the
# tiles, but over a tile only M7 is free, and a new net from the band north
# of the tiles to the gates in the south strip is routed round the tile:
# along the band to a channel between two tiles, down the channel and back
# along the strip, up to 220 um on M2 and M3 (about 40 ohm/um). In run
# link_mask_eco three gates read up to 406 ps of slew against 320 ps at
# SS in sign-off on such wires, driven by an x2 buffer, while the hold
# stage's repair saw them at under 320 ps before its own reroute.
#
# This stage reads the hold stage's routed database with its extraction
# and gives every load on a new net whose slew at SS is over 85% of its
# limit, and at least 20 um from its driver, a repeater of its own: in the
# channel that the routed wire crosses, at the tiles' mid-height, when the
# wire runs down a channel, and half-way between driver and load otherwise
# (on the load's side of a tile, if that point is over one). Start nets are not touched. The new
# cells are legalized with every other cell locked, their nets are routed
# again, and the database is written as the one that the final stage reads.

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/top/corners.tcl
source flow/common/net_names.tcl
set out $::env(LINK_MASK_DIR)
set reports $out/reports
set_thread_count $::env(LINK_MASK_THREADS)
file mkdir $reports

read_top_corners {slow fast}
read_db $out/5_5_hold.odb
rename_nets_apart link_mask_slew
set_asap7_rules
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} $::env(LINK_MASK_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LINK_MASK_SPEF)
  }
}
read_extraction
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_extraction
set_timing_derate -early -cell_delay $::env(TOP_HOLD_ECO_TILE_DERATE) [get_cells u_tile*]

proc report_stage {stage} {
  global reports
  report_tile_slack $stage
  puts [format "%s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/${stage}_hold.txt
  report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1 > $reports/${stage}_setup.txt
}
report_stage link_mask_slew_before

# The start's nets, as the insertion listed them
set start_nets [dict create]
set file [open $out/start_nets.txt]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    dict set start_nets $name 1
  }
}
close $file
if {[dict size $start_nets] == 0} {
  error "link_mask_slew: no start nets in $out/start_nets.txt"
}

# Tiles' outlines, and the channels between them
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $tiles] != 8} {
  error "link_mask_slew: [llength $tiles] blocks found, 8 expected"
}
set tiles [lsort -integer -index 0 $tiles]
set tile_bottom [lindex $tiles 0 1]
set tile_top [lindex $tiles 0 3]
set tile_middle [expr {($tile_bottom + $tile_top) / 2}]
proc over_tile {x} {
  global tiles
  foreach tile $tiles {
    if {$x > [lindex $tile 0] && $x < [lindex $tile 2]} {
      return 1
    }
  }
  return 0
}

# The x of each vertical wire of a net that runs past the tiles' mid-height
# outside a tile: the channel that the routed wire goes down
proc channel_crossings {net} {
  global tile_middle
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set crossings {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
          || $op == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {$x0 == $x1 && min($y0, $y1) < $tile_middle && max($y0, $y1) > $tile_middle && ![over_tile $x0]} {
          lappend crossings $x0
        }
      }
      set previous $point
    }
  }
  return $crossings
}

# Loads on new nets within 15% of their slew limit at SS, from a report of
# every pin (the tiles' pins, with the views' 30 ps limit, come first by
# slack, and a report of the 5,000 worst stopped short of the copies' gates)
set fraction 0.85
report_check_types -max_slew -max_count 1000000 -scenes slow > $reports/link_mask_slew_before.rpt
set file [open $reports/link_mask_slew_before.rpt]
set listed 0
set candidates {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
    incr listed
    if {$slew > $fraction * $limit} {
      lappend candidates [list $pin $slew $limit]
    }
  }
}
close $file
if {$listed == 0} {
  error "link_mask_slew: no pins parsed from the slew report"
}
puts "link_mask_slew: $listed pins listed, [llength $candidates] within [expr {round(100 * (1 - $fraction))}]% of their limit at SS"

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Choose every repeater's place on the extraction before any is inserted,
# since an insertion leaves the nets around it without parasitics
set actions {}
set start_loads 0
foreach candidate $candidates {
  lassign $candidate pin slew limit
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
  if {[dict exists $start_nets [$net getName]]} {
    puts "link_mask_slew: $pin slew $slew ps on the start net [$net getName], left as it is"
    incr start_loads
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  set load [sta::sta_to_db_pin $sta_pin]
  lassign [$load getAvgXY] found lx ly
  # Only where there is a wire to split: a load within 20 um of its driver
  # (a gate's output into its tile pin, whose limit is the view's 30 ps)
  # keeps its driver's slew with or without a repeater
  set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
  if {$distance < 20.0} {
    puts [format "link_mask_slew: %s slew %.1f ps, limit %.1f ps, %.1f um from its driver: left as it is" \
      $pin $slew $limit $distance]
    continue
  }
  set crossings [channel_crossings $net]
  if {[llength $crossings] && (($dy > $tile_top && $ly < $tile_bottom) || ($dy < $tile_bottom && $ly > $tile_top))} {
    # the crossing nearest the load, at the tiles' mid-height
    set x [lindex [lsort -integer -command [list apply {{lx a b} {expr {abs($a - $lx) - abs($b - $lx)}}} $lx] $crossings] 0]
    set y $tile_middle
    set place channel
  } else {
    set x [expr {($dx + $lx) / 2}]
    set y [expr {($dy + $ly) / 2}]
    set place "half-way"
    if {$y > $tile_bottom && $y < $tile_top && [over_tile $x]} {
      set y [expr {$ly < $tile_bottom ? $tile_bottom - $dbu : $tile_top + $dbu}]
      set place "half-way, load's side"
    }
  }
  lappend actions [list $pin $slew $limit [$net getName] $place $x $y]
}
set repeaters 0
set file [open $reports/link_mask_slew_repeaters.txt w]
foreach action $actions {
  lassign $action pin slew limit net_name place x y
  set name link_mask_repeat$repeaters
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  set line [format "%s slew %.1f ps, limit %.1f ps, net %s: %s %s at (%.1f, %.1f)" $pin $slew $limit $net_name \
    $name $place [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "link_mask_slew: $line"
  puts $file $line
  incr repeaters
}
close $file
puts "link_mask_slew: $repeaters repeaters, $start_loads loads on start nets left"

# Legalize the new cells around the locked rest
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ni {FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 0]
  }
}
check_placement -verbose
foreach inst $changed {
  lassign [$inst getLocation] x y
  puts [format "link_mask_slew: %s placed at (%.1f, %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Route again the nets on the new cells
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "link_mask_slew: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_link_mask_slew.rpt

if {[llength $changed]} {
  detailed_route -output_drc $reports/link_mask_slew_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(TOP_DROUTE_END_ITER)
  if {![design_is_routed]} {
    error "link_mask_slew: unrouted nets remain"
  }
  puts "link_mask_slew: [detailed_route_num_drvs] violations after detailed routing"
}

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area
write_db $out/5_6_hold.odb
