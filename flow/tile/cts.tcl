# Tile clock tree

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source scripts/vt_share.tcl
set out $::env(TILE_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(TILE_BACK_THREADS)

read_tile_corners {slow fast}
read_db $out/3_2_place.odb
set_asap7_rules

# Estimate clock wires as M5. The platform's clock estimate is 51 ohm/um,
# a thin layer's, while the tree runs on M4 to M6 (M5 has 19 ohm/um).
set_wire_rc -clock -layer M5

# Estimate parasitics ahead of every read of the constraints, as in every
# stage that times, because the port budgets take their reference register
# from the arrivals seen when the SDC is read
estimate_parasitics -placement
read_sdc $::env(TILE_SDC)

# Swap every clock gate for the SLVT x2 cell. The synthesized ICGx1_R
# drives its branch with a 60 ps slew and put the gated registers about
# 100 ps after the free ones at SS.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    replace_cell [get_cells [$inst getName]] ICGx2_ASAP7_75t_SL
    incr gates
  }
}
puts "cts: $gates clock gates swapped to ICGx2_ASAP7_75t_SL"

# Build the tree from the clk pin with strong SLVT buffers only. They cut
# the insertion delay by a fifth against LVT, for under 1,000 cells.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement
report_tile_slack tree

# Stitch each scan chain again, now that the tree is built. Global
# placement stitched the chains by location, so consecutive flops often
# hang on different leaves, and a link into a later leaf missed hold. Each
# chain now runs from its latest leaves to its earliest, and leaves within
# the tolerance below of the latest left are taken nearest first. A chain
# keeps its flops, its length and its scan_in and scan_out buffers.
set block [ord::get_db_block]
set tolerance 4.0
set links_before 0
set links_after 0
set crossings 0
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  # Trace the chain back from its scan_out buffer
  set out_buffer [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
  set tail [$out_buffer findITerm A]
  set net [$tail getNet]
  set flops {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} break
    set flop [$driver getInst]
    set flops [linsert $flops 0 $flop]
    set net [[$flop findITerm SI] getNet]
  }
  set head $net
  set head_driver [driver_of $head]
  if {$head_driver eq ""} {
    error "cts: scan chain $chain does not start at a buffer of scan_in\[$chain\]"
  }
  set position [centre [$head_driver getInst]]
  foreach flop $flops {
    set links_before [expr {$links_before + [distance $position [centre $flop]]}]
    set position [centre $flop]
  }

  # Group the flops by their clock leaf, with the leaf's earliest arrival
  set leaves {}
  set arrival {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    set time [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    dict lappend leaves $leaf $flop
    if {![dict exists $arrival $leaf] || $time < [dict get $arrival $leaf]} {
      dict set arrival $leaf $time
    }
  }

  # Order the leaves, then the flops of each leaf nearest first
  set position [centre [$head_driver getInst]]
  set order {}
  while {[dict size $leaves] > 0} {
    set latest [tcl::mathfunc::max {*}[lmap leaf [dict keys $leaves] {dict get $arrival $leaf}]]
    set next ""
    foreach leaf [dict keys $leaves] {
      if {[dict get $arrival $leaf] < $latest - $tolerance} continue
      foreach flop [dict get $leaves $leaf] {
        set gap [distance $position [centre $flop]]
        if {$next eq "" || $gap < $best} {
          set next $leaf
          set best $gap
        }
      }
    }
    set members [dict get $leaves $next]
    dict unset leaves $next
    while {[llength $members] > 0} {
      set index 0
      set best [distance $position [centre [lindex $members 0]]]
      for {set i 1} {$i < [llength $members]} {incr i} {
        set gap [distance $position [centre [lindex $members $i]]]
        if {$gap < $best} {
          set index $i
          set best $gap
        }
      }
      set flop [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend order $flop
      set links_after [expr {$links_after + $best}]
      set position [centre $flop]
    }
    incr crossings
  }
  incr crossings -1

  # Connect the chain in its new order
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
}
set dbu [$block getDbUnitsPerMicron]
puts [format "cts: %d scan chains stitched in clock order, %d links between leaves, link length %.0f um (was %.0f um)" \
  $chain $crossings [expr {double($links_after) / $dbu}] [expr {double($links_before) / $dbu}]]

# Read the constraints again, so that the port budgets count from the mean
# clock arrival at the registers of this tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
report_tile_slack budgets

# Count the hold misses before repair, scan inputs apart
set hold_margin 10
set misses 0
set scan_misses 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  incr misses
  if {[string match */SI [get_full_name [get_property $path_end endpoint]]]} {
    incr scan_misses
  }
}
puts "cts: $misses hold endpoints under $hold_margin ps before repair, $scan_misses of them scan inputs"

# Repair setup, then hold at both corners. The setup margin keeps 1% of the
# period at sign-off, and the hold margin covers the 4 to 6 ps that flat
# timing across the levels loses against the tile alone, with 3 ps more
# than routing has taken from the estimate.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -setup_margin 10 -hold_margin $hold_margin

# Legalize and check
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing, clock, area and Vt share
report_tile_slack cts
report_tile_clock cts
report_design_area
check_vt_share cts
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold_paths.txt

# Save the tile with its tree
write_db $out/4_cts.odb
