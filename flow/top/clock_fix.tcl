# Top clock sink ECO on the routed database

# Move every register clock pin that hangs far from its leaf buffer onto the
# nearest leaf of the same segment, then route the changed nets again. The
# segment trees' sink clustering can give a leaf one register in another
# channel: in run signoff_0b4df7a u_seam_ring.eastward_first_data[119]_reg
# sat 150 um from its leaf, and its clock pin read 158.8 ps of slew at TT
# against the 60 ps that sign-off allows.
source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/top/corners.tcl
set out $::env(TOP_DIR)
set reports $out/reports
set_thread_count $::env(TOP_BACK_THREADS)
file mkdir $reports

read_top_corners {slow}
read_db $out/5_6_hold.odb
set_asap7_rules
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far [expr {100 * $dbu}]
set near [expr {20 * $dbu}]

# Find the leaf buffers of each segment
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(clk_segment\d+)_root_net$} [$net getName] -> segment]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaves $segment [list $net [$iterm getInst]]
    }
  }
}
puts "clock_fix: [dict size $leaves] segments, [llength [concat {*}[dict values $leaves]]] leaf buffers"

# Move each far register pin to the nearest leaf of its segment
remove_fillers
global_route -start_incremental
set touched [dict create]
dict for {segment list} $leaves {
  foreach entry $list {
    lassign $entry net driver
    set driver_at [centre $driver]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set sink_at [centre [$iterm getInst]]
      if {[distance $driver_at $sink_at] <= $far} {
        continue
      }
      set best ""
      foreach other $list {
        set length [distance [centre [lindex $other 1]] $sink_at]
        if {$best eq "" || $length < $best_length} {
          set best $other
          set best_length $length
        }
      }
      if {$best_length > $near} {
        error [format "clock_fix: %s is %.1f um from its leaf and %.1f um from the nearest leaf of %s" \
          [[$iterm getInst] getName] [expr {[distance $driver_at $sink_at] / double($dbu)}] \
          [expr {$best_length / double($dbu)}] $segment]
      }
      set target [lindex $best 0]
      $iterm disconnect
      $iterm connect $target
      dict set touched [$net getName] $net
      dict set touched [$target getName] $target
      puts [format "clock_fix: %s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] [$net getName] \
        [expr {[distance $driver_at $sink_at] / double($dbu)}] [$target getName] [expr {$best_length / double($dbu)}]]
    }
  }
}

# Route the changed nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock_fix: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_clock_fix.rpt
if {[dict size $touched]} {
  detailed_route -output_drc $reports/clock_fix_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(TOP_DROUTE_END_ITER)
  if {![design_is_routed]} {
    error "clock_fix: unrouted nets remain"
  }
  puts "clock_fix: [detailed_route_num_drvs] violations after detailed routing"
}

# Fill the rows with fillers of every Vt
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $out/5_7_clock.odb
