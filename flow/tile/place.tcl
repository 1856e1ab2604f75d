# Tile placement

source flow/common/asap7.tcl
source scripts/vt_share.tcl
set out $::env(TILE_DIR)
set reports $out/reports
set_thread_count $::env(TILE_THREADS)

read_asap7_liberty
read_db $out/3_1_global_place.odb
set_asap7_rules
read_sdc $::env(TILE_SDC)

# Free scan_en from its case analysis, so that the flow buffers it: held at
# 0 it would stay one unbuffered net of some 6,000 scan enables, and mode
# shift would fail. Its paths stay out of setup repair, because only mode
# shift times them, with 5 ns to spare for the tree.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Distribute scan_en as a tree, since repair would chain its buffers. The
# scan enables are grouped by cells of a grid over the core, each driven by a
# buffer at its loads' centre, and the leaf buffers by a coarser grid of
# stronger ones under the port buffer.
proc hang_tree {net columns rows master prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
    set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy]))}]
    dict lappend groups ${column}_$row [list $iterm $x $y]
  }
  set master [[ord::get_db] findMaster $master]
  dict for {key loads} $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$key]
    set branch [odb::dbNet_create $block ${prefix}_$key]
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  return [dict size $groups]
}
set enable_port [[ord::get_db_block] findBTerm scan_en]
set enable_buffer [[lindex [[$enable_port getNet] getITerms] 0] getInst]
set enable_net [[$enable_buffer findITerm Y] getNet]
set leaves [hang_tree $enable_net 24 12 BUFx4f_ASAP7_75t_R scan_en_leaf]
set branches [hang_tree $enable_net 6 3 BUFx12f_ASAP7_75t_R scan_en_branch]
global_connect
puts "place: scan_en tree of $branches branches and $leaves leaves"

# Repair slew, capacitance and fanout, 10% inside the limits, because
# routed wires load the drivers more than the estimate
repair_design -slew_margin 10 -cap_margin 10

# Repair setup at SS, with the derates and uncertainty of mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100

# Legalize and check
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report area, Vt share and the worst paths
report_design_area
check_vt_share place
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
set summary [open $reports/place_worst.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [format "%8.1f ps  %s -> %s" [expr {1e12 * [$path_end slack]}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

# Save the placed tile
write_db $out/3_2_place.odb
