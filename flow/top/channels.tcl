# Nets across the tile row

# Run every net that joins the band to the south strip down a channel
# between two tiles, through a repeater at each end of the channel. Repair
# buffers a net that runs over a tile at points over the tile, where no cell
# can sit and no pin can be reached below M7, and the incremental global
# route then fails on it (GRT-0183). The cal_valid gates of the link mask,
# in the south strip, are fed so from their copies in the band.
proc route_across_channels {block master_name} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set tiles {}
  for {set t 0} {$t < 8} {incr t} {
    lappend tiles [[$block findInst u_tile$t] getBBox]
  }
  set row_low [[lindex $tiles 0] yMin]
  set row_high [[lindex $tiles 0] yMax]
  set channels {}
  set spans {}
  for {set t 0} {$t < 7} {incr t} {
    set west [[lindex $tiles $t] xMax]
    set east [[lindex $tiles [expr {$t + 1}]] xMin]
    lappend channels [expr {($west + $east) / 2}]
    lappend spans [list $west $east]
  }

  # Find the nets with pins on both sides of the row
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set south {}
    set north {}
    set in_channel 1
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      set inside 0
      foreach span $spans {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        set in_channel 0
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$box yMax] < $row_low} {
        lappend south $iterm
      } elseif {[$box yMin] > $row_high} {
        lappend north $iterm
      }
    }
    if {$driver eq "" || $in_channel} {
      continue
    }
    set driver_y [[$driver getBBox] yMin]
    set height [$master getHeight]
    if {$driver_y > $row_high && [llength $south] > 0} {
      lappend crossing [list $net $driver $south $row_high [expr {$row_low - $height}]]
    } elseif {$driver_y < $row_low && [llength $north] > 0} {
      lappend crossing [list $net $driver $north [expr {$row_low - $height}] $row_high]
    }
  }

  # Cut each at the far side and insert the two repeaters
  set count 0
  set first 0
  while {[$block findInst "channel${first}_north"] ne "NULL"} {
    incr first
  }
  foreach entry $crossing {
    lassign $entry net driver far near_y far_y
    set driver_x [expr {([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2}]
    set far_x 0
    foreach iterm $far {
      set far_x [expr {$far_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    }
    set far_x [expr {$far_x / [llength $far]}]
    set best ""
    foreach x $channels {
      set length [expr {abs($driver_x - $x) + abs($far_x - $x)}]
      if {$best eq "" || $length < $best_length} {
        set best $x
        set best_length $length
      }
    }
    set x [expr {$best - $width / 2}]
    set name "channel[expr {$first + $count}]"
    set near_side [expr {$near_y > $far_y ? "north" : "south"}]
    set far_side [expr {$near_y > $far_y ? "south" : "north"}]
    set near_buffer [odb::dbInst_create $block $master "${name}_$near_side"]
    set far_buffer [odb::dbInst_create $block $master "${name}_$far_side"]
    $near_buffer setLocation $x $near_y
    $far_buffer setLocation $x $far_y
    $near_buffer setPlacementStatus PLACED
    $far_buffer setPlacementStatus PLACED
    set down [odb::dbNet_create $block "${name}_down"]
    set out [odb::dbNet_create $block "${name}_out"]
    [$near_buffer findITerm A] connect $net
    [$near_buffer findITerm Y] connect $down
    [$far_buffer findITerm A] connect $down
    [$far_buffer findITerm Y] connect $out
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $out
    }
    incr count
    puts [format "channels: %s from x %.2f to %d loads at x %.2f, down the channel at x %.2f um" \
      [$net getName] [expr {$driver_x / double($dbu)}] [llength $far] [expr {$far_x / double($dbu)}] [expr {$best / double($dbu)}]]
  }
  puts "channels: $count nets across the tile row, each down a channel"
  return $count
}
