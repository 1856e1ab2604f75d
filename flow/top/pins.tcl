# Top pins

set out $::env(TOP_DIR)
read_db $out/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pin_length 0.192

# Find the tile pin that a port's net reaches, straight or through at most
# two cells of the top's logic: the link mask gates every cal_valid bit
proc tile_pin {bterm} {
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return $iterm
        }
        if {[$iterm isInputSignal]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Layer and centre x of a tile pin, in um
proc pin_spot {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set box [$iterm getBBox]
  return [list $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}

# Put link and track ports straight under or over the tile pins they meet
set placed {}
set stacked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match "cal_*" $name] || [string match "trk_in*" $name]} {
    set y 0
  } elseif {[string match "trk_out*" $name] || [string match "list_*" $name]} {
    set y $die_top
  } else {
    continue
  }
  set iterm [tile_pin $bterm]
  if {$iterm eq ""} {
    error "pins: port $name meets no tile pin"
  }
  lassign [pin_spot $iterm] layer x
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  if {$y > 0} {
    lappend placed $x
  }
  incr stacked
}
puts "pins: $stacked ports over their tile pins"

# Gather the control ports, clocks nearest the middle
set central {}
foreach pattern {clk axi_clk scan_clk rst_n axi_rst_n test_mode scan_en scan_in* scan_out* s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact $central $name] < 0} {
      lappend central $name
    }
  }
}

# Check that every port has a place
set count [llength [$block getBTerms]]
if {$count != $stacked + [llength $central]} {
  error "pins: [expr {$count - $stacked - [llength $central]}] ports have no side"
}

# Put them on free M5 tracks at the north middle, two tracks apart from
# each other and from the list and track ports
set track 0.048
set gap [expr {2 * $track}]
set placed [lsort -real $placed]
proc is_free {x placed gap} {
  foreach other $placed {
    if {abs($other - $x) < $gap - 1e-6} {
      return 0
    }
  }
  return 1
}
set first [expr {round(($die_middle - 0.012) / $track)}]
set step 0
foreach name $central {
  while 1 {
    set offset [expr {($step % 2) ? -(($step + 1) / 2) : ($step / 2)}]
    set x [expr {0.012 + ($first + 2 * $offset) * $track}]
    incr step
    if {[is_free $x $placed $gap]} {
      break
    }
  }
  lappend placed $x
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}
set xs [lsort -real [lrange $placed end-[expr {[llength $central] - 1}] end]]
puts [format "pins: %d control ports from x %.3f to %.3f um" [llength $central] [lindex $xs 0] [lindex $xs end]]

write_db $out/2_2_pins.odb
