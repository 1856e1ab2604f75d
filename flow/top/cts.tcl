# Top clock tree

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/top/corners.tcl
source scripts/vt_share.tcl
set out $::env(TOP_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(TOP_BACK_THREADS)

read_top_corners {slow fast}
read_db $out/3_place.odb
set_asap7_rules
read_sdc $::env(TOP_SDC)

# Estimate clock wires as M5, as in the tile
set_wire_rc -clock -layer M5

# Build both trees from their ports with strong SLVT buffers. The tiles'
# clk pins are sinks with the insertion delay of their timing view, so the
# top's registers are balanced against the tiles' registers.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement
report_tile_slack tree
report_top_clock tree

# The tree builder balances each tree alone, so the last steps are by hand
# at SS: the eight tile pins to the latest of them, the top's registers to
# the tiles' registers, and the axi_clk tree to the clk tree, since the two
# clocks are in phase at their ports.
proc tile_pin_arrival {tile} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins u_tile$tile/clk] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
}

proc net_loads {net_name} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
  }
  if {![llength $loads]} {
    error "cts: net $net_name has no loads"
  }
  return $loads
}

# Insert delay buffers ahead of the load pins until the measure reaches
# the target. After the first buffer, as many go in at once as the
# measured step allows, because every measure times the whole design.
proc delay_loads {label loads cell measure target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findITerm [get_full_name [lindex $loads 0]]] getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set count 0
  set step 0.0
  set value [eval $measure]
  while {$value < $target} {
    set batch [expr {$step > 0 ? max(1, int(($target - $value) / $step)) : 1}]
    if {$count + $batch > 80} {
      error "cts: $label still at $value ps after $count delay buffers, target $target ps"
    }
    for {set i 0} {$i < $batch} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name ${label}_delay_$count -net_name ${label}_delay_$count
      incr count
    }
    estimate_parasitics -placement
    set previous $value
    set value [eval $measure]
    set step [expr {max(1.0, ($value - $previous) / $batch)}]
  }
  puts [format "cts: %s delayed by %d %s to %.1f ps (target %.1f ps)" $label $count $cell $value $target]
}

# Balance the tile pins
set latest 0.0
for {set t 0} {$t < 8} {incr t} {
  set latest [expr {max($latest, [tile_pin_arrival $t])}]
}
for {set t 0} {$t < 8} {incr t} {
  delay_loads tile${t}_clk [get_pins u_tile$t/clk] BUFx2_ASAP7_75t_R "tile_pin_arrival $t" [expr {$latest - 3.0}]
}

# Balance the top's registers against the tiles' registers. The tile's
# view gives the earliest and latest register after its clk pin, and the
# port budgets count from the middle of the two, as the tile's mean.
set view [open $::env(TOP_TILE_LIB)]
set text [read $view]
close $view
set pattern {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $text -> tree($kind)]} {
    error "cts: no ${kind}_clock_tree_path in $::env(TOP_TILE_LIB)"
  }
}
set insertion [expr {($tree(min) + $tree(max)) / 2}]
set tile_registers [expr {[tile_pin_arrival 0] + $insertion}]
puts [format "cts: tile registers at %.1f ps (pin plus %.1f ps of insertion)" $tile_registers $insertion]
delay_loads core_registers [net_loads core_clk_regs] BUFx2_ASAP7_75t_R "mean_clock_arrival clk slow" [expr {$tile_registers - 3.0}]

# Balance the axi_clk tree against the clk tree
set core_mean [mean_clock_arrival clk slow]
delay_loads slave_registers [net_loads slave_clk] BUFx2_ASAP7_75t_R "mean_clock_arrival axi_clk slow" [expr {$core_mean - 3.0}]
detailed_placement
estimate_parasitics -placement
report_top_clock balanced

# Read the constraints again, so that the port budgets count from the mean
# clock arrival at the top's registers
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_tile_slack budgets
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/tree_hold_paths.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/tree_setup_paths.txt
write_db $out/4_1_tree.odb

# Repair setup, then hold at both corners, with the same margin as the tile
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing, clock, area and Vt share
report_tile_slack cts
report_top_clock cts
report_design_area
check_vt_share cts
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold_paths.txt

# Save the top with its trees
global_connect
write_db $out/4_cts.odb
