# Tile static drop for one instance

source scripts/ir_common.tcl
set instance $::env(IR_INSTANCE)
set supply $::env(IR_SUPPLY)
set figures_dir $::env(IR_FIGURES)
set stage "ir-tile $instance"

# Load the tile at the typical corner
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_TILE_DB)
connect_supplies $stage
read_sdc $::env(IR_TILE_SDC)
source $::env(ASAP7)/setRC.tcl
estimate_parasitics -placement

# Take the instance's own workload activity
set counts [annotate_activity [read_activity $::env(IR_ACTIVITY)]]
check_annotation $stage $counts
lassign $counts ports outputs missing
lassign [annotated_pins $stage] annotated pins
puts [format "%s: %d of %d pins annotated (%.1f%%), the rest propagated" $stage $annotated $pins \
  [expr {100.0 * $annotated / $pins}]]
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "%s: power %.2f mW at the workload, typical corner" $stage [expr {1e3 * $power}]]
report_power > $figures_dir/tile_${instance}_power.rpt

# Feed the grid over the M6 supply pins at their ideal voltage
set sources [expr {$ports + $outputs}]
set figures [list "instance $instance" "power $power" "sources $sources [expr {$sources + $missing}]" \
  "pins $annotated $pins"]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -voltage_file $figures_dir/tile_${instance}_$net.csv
  set report [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop: ([0-9.e+-]+) V} $report -> drop]} {
    error "$stage: no drop reported for $net"
  }
  puts [format "%s: %s worst drop %.3f mV at the workload's power" $stage $net [expr {1e3 * $drop}]]
  lappend figures "drop $net $drop"

  # Locate the worst node in the tile's own coordinates
  lassign [worst_node $figures_dir/tile_${instance}_$net.csv $net $supply] node_drop cell layer x y
  puts [format "%s: %s worst node %.3f mV at (%s, %s) um, %s of %s" $stage $net [expr {1e3 * $node_drop}] $x $y $layer $cell]
  lappend figures "at $net $x $y $layer"
}

# Write the figures for the instance table
set output $figures_dir/tile_$instance.txt
set file [open $output w]
puts $file [join $figures \n]
close $file
puts "$stage: PASS, figures in $output"
