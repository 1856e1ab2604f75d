# Top hold ECO on the routed database: delay cells where hold at FF is
# short on the extracted wires, legalized around the locked placement and
# routed incrementally, then fill
#
# The re-timing stage repairs hold on global-route estimates with a 20 ps
# margin. In signoff_fdfbaa3 the routed clocks then shifted by about 42 ps
# between axi_clk's registers and clk's registers in u_cfg_fanout (hold at
# FF -24.5 ps, request_wdata[14]_reg to issue_wdata[14]_reg), and flat
# timing missed hold by up to 18.9 ps on paths from the tiles' outputs into
# the top, where the tile's fast view gives an output hold 10 to 24 ps
# later than the flat netlist (the tile views' comparison with flat timing).
# Only the extracted wires show the first; only a margin covers the second.
#
# The stage runs twice. HOLD_ECO_ODB names the database read, HOLD_ECO_SPEF
# its extraction, HOLD_ECO_OUT the database written and HOLD_ECO_STAGE the
# name of the pass in the log and the reports. The first pass reads the
# routed, Vt-swapped database; its detailed route may route again nets it did
# not touch: in signoff_0391ddc it shortened two axi_clk chain nets (19.1 to
# 13.9 fF and 17.0 to 11.8 fF), every axi_clk register clocked 10.5 ps earlier
# at FF, and two axi_clk-to-clk paths it had left at +10.5 and +10.2 ps
# reached sign-off at -0.32 and -0.09 ps. The second pass reads the first
# pass's database with its own extraction, so the stage ends judged on the
# wires that the first pass left.

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/top/corners.tcl
source flow/common/net_names.tcl
set out $::env(TOP_DIR)
set reports $out/reports
set_thread_count $::env(TOP_BACK_THREADS)
file mkdir $reports

set stage $::env(HOLD_ECO_STAGE)
set spef $::env(HOLD_ECO_SPEF)
read_top_corners {slow fast}
read_db $::env(HOLD_ECO_ODB)
rename_nets_apart $stage
set_asap7_rules
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Read the extraction, the constraints and the extraction again, as
# sign-off does. In the first pass the Vt swaps of the previous stage kept
# every footprint, so that stage's extraction still holds; the second pass
# reads the extraction of the database it reads.
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
read_extraction
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_extraction

# Margins. Hold 3 ps at FF on the extracted wires, as the previous stage
# keeps; the delay cells' own nets are not in the extraction and count
# only their pins. Setup keeps 1% of the clk period at SS.
#
# The tile's fast view gives each output's hold 10 to 24 ps later than the
# flat netlist does, so in this session only the tiles' delays to their
# outputs are taken early by a further 10% (0.85 in place of the 0.95 of
# the constraints), about 20 to 26 ps on their clock-to-output arcs at FF.
# Sign-off's and flat timing's constraints are not changed.
set hold_margin $::env(TOP_HOLD_ECO_MARGIN)
set setup_margin [expr {0.01 * [get_property [get_clocks clk] period]}]
set tile_early_derate $::env(TOP_HOLD_ECO_TILE_DERATE)
set_timing_derate -early -cell_delay $tile_early_derate [get_cells u_tile*]

proc hold_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}
proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

# Endpoints below the hold margin at FF, by the kind of path
proc count_hold {stage} {
  set counts [dict create tile_to_top 0 top 0 top_to_tile 0 tile 0]
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $::hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set from [string match u_tile* [get_full_name [get_property $path_end startpoint]]]
    set to [string match u_tile* [get_full_name [get_property $path_end endpoint]]]
    set kind [lindex {top top_to_tile tile_to_top tile} [expr {2 * $from + $to}]]
    dict incr counts $kind
    set slack [get_property $path_end slack]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  dict for {kind count} $counts {
    set figure [expr {[dict exists $worst $kind] ? [format "%.1f ps" [dict get $worst $kind]] : "-"}]
    puts [format "%s: %-12s %5d endpoints below %.1f ps of hold at FF, worst %s" $stage $kind $count \
      $::hold_margin $figure]
  }
  puts [format "%s: hold WNS %.1f ps at FF, setup WNS %.1f ps at SS" $stage [hold_slack] [setup_slack]]
}

report_tile_slack ${stage}_before
count_hold ${stage}_before
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/${stage}_before.txt

# Record every instance with its placement status and master
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Repair slew on the extracted wires first: in signoff_fdfbaa3 four pins
# were 5 to 9 ps over the 320 ps limit at SS after routing, though the
# re-timing stage had kept a 25% margin on its estimates. scan_en is freed,
# as there, since mode shift times the same pins.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
puts [format "$stage: worst slew slack %.1f ps before the repair" [sta::max_slew_check_slack]]
repair_design -slew_margin 5 -cap_margin 5

# repair_design leaves a pin whose slew comes from the wire, not from its
# driver: cfg_wdata[226]_reg/D read 337 ps at SS, 155 um from a BUFx5 whose
# own output slew was 88 ps. Every pin still within 5% of its limit gets a
# buffer of its own halfway along the wire from its driver.
set slew_buffers 0
foreach corner {slow fast} {
  report_check_types -max_slew -max_count 100 -scenes $corner > $reports/${stage}_slew_$corner.rpt
}
set slew_pins [dict create]
foreach corner {slow fast} {
  set file [open $reports/${stage}_slew_$corner.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
      if {$slack < 0.05 * $limit} {
        dict set slew_pins $pin [list $slew $limit]
      }
    }
  }
  close $file
}
set dbu [$block getDbUnitsPerMicron]
dict for {pin figures} $slew_pins {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} {
    puts "$stage: $pin slew [lindex $figures 0] ps, limit [lindex $figures 1] ps, not an input, left as it is"
    continue
  }
  set net [get_nets -of_objects $sta_pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "$stage: $pin slew [lindex $figures 0] ps, limit [lindex $figures 1] ps, no single driver, left as it is"
    continue
  }
  set load_iterm [sta::sta_to_db_pin $sta_pin]
  set driver_iterm [sta::sta_to_db_pin $driver]
  lassign [$load_iterm getAvgXY] found x0 y0
  lassign [$driver_iterm getAvgXY] found x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -location [list $x $y] \
    -buffer_name ${stage}_slew$slew_buffers -net_name ${stage}_slew${slew_buffers}_net
  puts [format "%s: %s slew %s ps, limit %s ps: buffer ${stage}_slew%d at (%.1f, %.1f)" $stage $pin {*}$figures \
    $slew_buffers $x $y]
  incr slew_buffers
}
puts "$stage: $slew_buffers buffers halfway along long wires"
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10
repair_shift_hold $hold_margin

# Lock every cell that is unchanged, so that the legalizer moves only the
# new and resized cells
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    incr added
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ni {FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
puts "$stage: $added cells added, [expr {[llength $changed] - $added}] resized"
if {[dict size $before] + $added != [llength [$block getInsts]]} {
  error "$stage: [expr {[dict size $before] + $added - [llength [$block getInsts]]}] cells removed"
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 0]
  }
}
check_placement -verbose

# Route again every net on a new or resized cell: the new nets, and the
# nets that the cells split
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
puts "$stage: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_$stage.rpt

if {[llength $changed]} {
  detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(TOP_DROUTE_END_ITER)
  if {![design_is_routed]} {
    error "$stage: unrouted nets remain"
  }
  puts "$stage: [detailed_route_num_drvs] violations after detailed routing"
}

# Fill the rows with fillers of every Vt
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area
write_db $::env(HOLD_ECO_OUT)
