# Top re-timing on the tile's final views

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/top/corners.tcl
source scripts/vt_share.tcl
set out $::env(TOP_DIR)
set reports $out/reports
set_thread_count $::env(TOP_BACK_THREADS)
file mkdir $reports

# Count the pins over their slew limit, the tile's inputs among them, whose
# limits come from the tile's Liberty views
proc report_slew {stage} {
  foreach corner {slow fast} {
    report_check_types -max_slew -violators -scenes $corner > $::reports/${stage}_slew_$corner.rpt
    set pins 0
    set tile_pins 0
    set file [open $::reports/${stage}_slew_$corner.rpt]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        incr pins
        if {[string match u_tile*/* $pin]} {
          incr tile_pins
        }
      }
    }
    close $file
    puts [format "%s %s: %d pins over their slew limit, %d of them tile inputs" $stage $corner $pins $tile_pins]
  }
  puts [format "%s: worst slew slack %.1f ps against a limit of %.1f ps" $stage [sta::max_slew_check_slack] \
    [sta::max_slew_check_limit]]
}

# Print the scan path into tile 0 that flat timing missed
proc report_scan_path {stage} {
  foreach corner {slow fast} {
    puts "$stage $corner: scan_in\[15\] into u_tile0"
    report_checks -path_delay max -scenes $corner -through [get_pins {u_tile0/scan_in[15]}] \
      -fields {slew cap} -digits 1
  }
}

# Count the buffers, and the hold buffers among them
proc report_buffers {stage} {
  set counts [dict create buffers 0 hold 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict incr counts buffers
      if {[string match hold* [$inst getName]]} {
        dict incr counts hold
      }
    }
  }
  puts "$stage: [dict get $counts buffers] buffers, [dict get $counts hold] of them hold buffers"
}

read_top_corners {slow fast}
read_db $out/5_1_grt.odb
set_asap7_rules
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Estimate the wires, read the constraints and estimate again, as in every
# stage that times with wires. Sign-off reads its SPEF before and after the
# SDC, so at_mean_arrival picks its reference registers with the wires in
# view.
proc read_constraints {parasitics} {
  estimate_parasitics $parasitics
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  estimate_parasitics $parasitics
}

# Route globally as the previous stage did, critical nets first
proc route_globally {report} {
  global_route -congestion_report_file $report -critical_nets_percentage 10 -resistance_aware
}
read_constraints -placement
route_globally $reports/congestion_retime_before.rpt
read_constraints -global_routing
report_tile_slack retime_before
report_slew retime_before
report_scan_path retime_before
report_buffers retime_before

# Repair slew, setup and hold with the margins that global-route estimates
# need. On the same netlist, extraction read 38 ps less setup WNS at SS
# than these estimates (46 ps or more on the wrap), 17 ps less hold at FF,
# and slews on long nets a median 18% (up to 72%) higher. The margins keep
# setup 9.4 ps, hold 3 ps and slew 5% inside their limits after routing.
#
# Free scan_en for the slew repair, which leaves a constant net alone. The
# func constraints hold it at 0, but mode shift times it through the same
# tile pins.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 50 -repair_tns 100
repair_timing -hold -hold_margin 20 -max_buffer_percent 60
repair_shift_hold 20

# Legalize, and route the nets that legalization moved. The resizer has
# routed the nets that it changed. A route of the whole top here would undo
# the setup margin: after the repair above it read 4.7 ps of setup WNS.
global_route -start_incremental

# Give every tile pin that a tie cell drives a tie cell of its own beside
# it. One tie cell fed the constant phi bit of all eight tiles across the
# die, at up to 1.7 ns of slew. repair_tie_fanout crashed on those loads
# (signal 8 in dpl::Opendp::pointOffMacro), so the cells are made here and
# legalized below.
set block [ord::get_db_block]
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![string match u_tile* [[$load getInst] getName]]} continue
      lassign [$load getAvgXY] found x y
      set tie [odb::dbInst_create $block $master tile_tie$ties]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block tile_tie${ties}_net]
      $load disconnect
      $load connect $net
      [$tie findITerm [[$output getMTerm] getName]] connect $net
      incr ties
    }
  }
}
puts "retime: $ties tile pins get a tie cell of their own"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_retime.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Repair slew once more on the final global routes. The repair above ran
# before the hold buffers, the tie cells and legalization; in signoff_fdfbaa3
# four placement buffers left by it (place17621 and _4561_ among them)
# reached 325 to 329 ps at SS after routing, over the 320 ps limit.
report_slew retime_legal
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_retime_slew.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Report and save
report_tile_slack retime
report_slew retime
report_scan_path retime
report_buffers retime
check_vt_share retime
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/retime_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/retime_hold_paths.txt
global_connect
write_db $out/5_2_retime.odb
