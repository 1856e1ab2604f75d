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
check_annotation $stage [annotate_activity [read_activity $::env(IR_ACTIVITY)]]
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "%s: power %.2f mW at the workload, typical corner" $stage [expr {1e3 * $power}]]
report_power > $figures_dir/tile_${instance}_power.rpt

# Feed the grid over the M6 supply pins at their ideal voltage
set figures [list "instance $instance" "power $power"]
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
}

# Write the figures for the instance table
set output $figures_dir/tile_$instance.txt
set file [open $output w]
puts $file [join $figures \n]
close $file
puts "$stage: PASS, figures in $output"
