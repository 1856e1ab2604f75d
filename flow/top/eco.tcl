# Top timing and slew ECO on the routed database
#
# The routed top is timed with its extracted parasitics and the tile's final
# views; the resizer then mends slew, setup and hold with small margins, the
# new and resized cells alone are legalized, the nets whose pins changed or
# moved lose their wires, and the router routes the top again from its
# guides. Nets that the repair changes get global-route estimates.

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/top/corners.tcl
source scripts/vt_share.tcl
source flow/common/net_names.tcl
set out $::env(TOP_DIR)
set reports $out/reports
set_thread_count $::env(TOP_BACK_THREADS)
file mkdir $reports

read_top_corners {slow fast}
read_db $out/5_2_droute.odb
rename_nets_apart eco
set_asap7_rules
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Snapshot the guides, give every net a global-route estimate, and then
# the extracted parasitics, which replace the estimates of the nets that
# the SPEF names; a net that the repair changes is estimated again
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_extract.spef
}
report_tile_slack eco_before
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt

# Each instance's master and place, and each net's pins, before the repair
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair with margins of 10% on slew and capacitance, 10 ps on setup and
# 5 ps on hold; the routed top missed by 79 ps of slew, 19.6 ps of setup
# and 7.1 ps of hold (run signoff_top_edge)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
repair_shift_hold 5
report_tile_slack eco_repaired
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_repaired.rpt

# The cells that are new, or of another footprint, or moved
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $cells_before $name] old_master old_location
  if {[footprint $master] ne [footprint $old_master] || [$inst getLocation] ne $old_location} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or changed cells of [llength [$block getInsts]]"

# Legalize those cells alone
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of the nets whose pins changed, or whose cells did
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [dict size $touched] nets changed, $unwired of them lost their wires"
global_connect

# Route the changed nets globally, then the top in detail
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(TOP_DROUTE_END_ITER)
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
puts "eco: [detailed_route_num_drvs] violations after detailed routing"
check_vt_share eco

# Fill the rows again and save
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area
write_db $out/5_3_eco.odb
