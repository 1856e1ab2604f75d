# Tile global placement

source flow/common/asap7.tcl
set out $::env(TILE_DIR)
set_thread_count $::env(TILE_THREADS)

read_asap7_liberty
read_db $out/2_4_pins.odb
set_asap7_rules
read_sdc $::env(TILE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the flop of a track-bus stage: stage 1 takes trk_in[i] on its D pin,
# stage 2 drives trk_out[i] through at most a few inverters or buffers
proc flop_on_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc flop_on_output {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Sort the core's rows from south to north
set rows [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set row_count [llength $rows]

# List the taps and end caps of a row as x intervals
proc occupied {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isEndCap] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    if {[$cell yMin] == [$box yMin]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  return $taken
}

# Put the flops of one row in order of their pins' x, each as near its pin
# as the sites, the taps and the flop before it allow. A flop that meets a
# tap goes to whichever side of it lies nearer its pin.
proc place_row {row flops} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set taps [lsort -integer -index 0 [occupied $row]]
  set edge [$box xMin]
  set worst 0
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_x flop
    set flop_width [[$flop getMaster] getWidth]
    set target [expr {$pin_x - $flop_width / 2}]
    set x [expr {max($edge, [$box xMin] + round(double($target - [$box xMin]) / $site) * $site)}]
    foreach tap $taps {
      lassign $tap tap_left tap_right
      if {$x >= $tap_right || $x + $flop_width <= $tap_left} continue
      set left [expr {[$box xMin] + (($tap_left - $flop_width - [$box xMin]) / $site) * $site}]
      set left_fits [expr {$left >= $edge}]
      set right_fits [expr {$tap_right + $flop_width <= [$box xMax]}]
      if {$left_fits && (!$right_fits || abs($left - $target) <= abs($tap_right - $target))} {
        set x $left
      } else {
        set x $tap_right
      }
    }
    if {$x + $flop_width > [$box xMax]} {
      error "global_place: [$flop getName] does not fit in its row"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$box yMin]
    $flop setPlacementStatus FIRM
    set edge [expr {$x + $flop_width}]
    set worst [expr {max($worst, abs($x + $flop_width / 2 - $pin_x))}]
  }
  return $worst
}

# Place the track-bus registers: bit i of each stage in row i mod 3, stage 1
# from the south edge and stage 2 from the north edge
set stage_rows {}
for {set r 0} {$r < 3} {incr r} {
  dict set stage_rows 1 $r [lindex $rows $r]
  dict set stage_rows 2 $r [lindex $rows [expr {$row_count - 1 - $r}]]
}
set placed {}
foreach port [get_ports {trk_in[*]}] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]$} $name -> bit
  set bterm [$block findBTerm $name]
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set first [flop_on_input [$bterm getNet]]
  set second [flop_on_output [[$block findBTerm "trk_out\[$bit\]"] getNet]]
  if {$first eq "" || $second eq ""} {
    error "global_place: no register pair for track bit $bit"
  }
  dict lappend placed 1,[expr {$bit % 3}] [list $pin_x $first]
  dict lappend placed 2,[expr {$bit % 3}] [list $pin_x $second]
}
set worst 0
foreach stage {1 2} {
  for {set r 0} {$r < 3} {incr r} {
    set worst [expr {max($worst, [place_row [dict get $stage_rows $stage $r] [dict get $placed $stage,$r]])}]
  }
}
puts [format "global_place: track registers placed, worst offset from pin %.3f um" [expr {double($worst) / $dbu}]]

# Keep every other cell out of the track rows: each free stretch between
# the registers and taps gets a placement blockage. A blockage over whole
# rows would fail the rows check of the fixed registers under it.
set blockages 0
foreach stage {1 2} {
  for {set r 0} {$r < 3} {incr r} {
    set row [dict get $stage_rows $stage $r]
    set box [$row getBBox]
    set taken [occupied $row]
    foreach entry [dict get $placed $stage,$r] {
      set cell [[lindex $entry 1] getBBox]
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
    set edge [$box xMin]
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval left right
      if {$left > $edge} {
        odb::dbBlockage_create $block $edge [$box yMin] $left [$box yMax]
        incr blockages
      }
      set edge [expr {max($edge, $right)}]
    }
    if {$edge < [$box xMax]} {
      odb::dbBlockage_create $block $edge [$box yMin] [$box xMax] [$box yMax]
      incr blockages
    }
  }
}
puts "global_place: $blockages keep-outs between the track registers"

# Put the seam classifiers into their corners
foreach side {west east} {
  set group [$block findGroup seam_$side]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_seam_${side}\[./\]*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "global_place: $members cells of the $side seam classifier in its corner"
}

# Remove the synthesis buffers, so that repair buffers by placement
remove_buffers

# Place, driven by timing and routability, at a density just above the
# utilization that the repairs and the tree bring (about 59%). At 0.65 the
# cells bunched into 9 um bins up to 95% full after the tree, and the east
# edge stayed nearly empty.
global_placement -timing_driven -routability_driven -density 0.60

# Stitch the scan chains by location: the flops are cut into equal chains
# by x, and each chain runs south along the west half of its strip and back
# north along the east half, so that it starts and ends near the scan pins.
# The tree's stage orders each chain again by clock arrival.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set chains [llength [get_ports {scan_in[*]}]]
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -increasing -index 1 [lrange $strip $half end]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Move scan_out onto the chain's last flop, away from the tie cell that
  # held it low until now
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength $order]
}
puts "global_place: $chains scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# Connect the supplies of the cells that placement added
global_connect

# Save the placement
write_db $out/3_1_global_place.odb
