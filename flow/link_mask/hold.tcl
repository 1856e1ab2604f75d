# Link mask ECO: hold and slew of the new nets on the extracted wires
#
# The start cells and nets are still held from the insertion, so repair
# acts on the new nets alone, with the margins and the tile derate of the
# top's own hold ECO. The marks are cleared before the database is written.

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/top/corners.tcl
source flow/common/net_names.tcl
set out $::env(LINK_MASK_DIR)
set reports $out/reports
set_thread_count $::env(LINK_MASK_THREADS)
file mkdir $reports

read_top_corners {slow fast}
read_db $out/2_route.odb
rename_nets_apart link_mask_hold
set_asap7_rules
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} $::env(LINK_MASK_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Read the extraction, the constraints and the extraction again, as
# sign-off does
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LINK_MASK_SPEF)
  }
}
read_extraction
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_extraction

set hold_margin $::env(TOP_HOLD_ECO_MARGIN)
set setup_margin [expr {0.01 * [get_property [get_clocks clk] period]}]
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
report_stage link_mask_hold_before

# Record every instance with its status and master
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Repair slew, setup and hold on the extracted wires, scan_en freed for the
# slew repair as mode shift times the same pins. In the first run of this
# stage one new path, core_rst_n to s_axi_rdata[0], read -10.6 ps of setup
# at SS on the extraction after the insertion's hold buffer.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5

# repair_design leaves a load whose slew comes from a long wire rather than
# from its driver: the copies' outputs cross their tile on M7 to the gates
# in the south strip, and sign-off read up to 404 ps against 320 ps at SS
# at three gates. Every new net's load still within 5% of its limit at SS
# gets a strong buffer beside the net's driver, which then drives the wire.
report_check_types -max_slew -max_count 200 -scenes slow > $reports/link_mask_hold_slew.rpt
set file [open $reports/link_mask_hold_slew.rpt]
set slew_pins [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
    if {$slack < 0.05 * $limit} {
      dict set slew_pins $pin [list $slew $limit]
    }
  }
}
close $file
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
dict for {pin figures} $slew_pins {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
  if {[$net isDoNotTouch]} {
    puts "link_mask_hold: $pin slew [lindex $figures 0] ps on the held start net [$net getName], left as it is"
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name link_mask_slew$slew_buffers -net_name link_mask_slew${slew_buffers}_net
  puts [format "link_mask_hold: %s slew %s ps, limit %s ps: buffer link_mask_slew%d beside its driver" $pin {*}$figures $slew_buffers]
  incr slew_buffers
}
puts "link_mask_hold: $slew_buffers buffers beside the drivers of long wires"
set_case_analysis 0 [get_ports scan_en]
set held_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_timing -setup -setup_margin $setup_margin {*}$held_moves
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10 {*}$held_moves
repair_shift_hold $hold_margin

# Legalize the new cells around the locked rest
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ni {FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
puts "link_mask_hold: [llength $changed] cells added or resized"
report_stage link_mask_hold_repaired
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 0]
  }
}
check_placement -verbose

# Route again the nets on the new and resized cells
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
puts "link_mask_hold: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_link_mask_hold.rpt
if {[llength $changed]} {
  detailed_route -output_drc $reports/link_mask_hold_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(TOP_DROUTE_END_ITER)
  if {![design_is_routed]} {
    error "link_mask_hold: unrouted nets remain"
  }
  puts "link_mask_hold: [detailed_route_num_drvs] violations after detailed routing"
}

# Clear the marks of the insertion, then fill
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area
write_db $out/5_5_hold.odb
