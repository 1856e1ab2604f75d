# Top static drop at the tile supply pins, one rail

source scripts/ir_common.tcl
set net $::env(IR_NET)
set supply $::env(IR_SUPPLY)
set figures_dir $::env(IR_FIGURES)
set stage "ir-top $net"

# Load the top at the typical corner. The tiles are abstracts without power.
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_TOP_DB)
connect_supplies $stage
read_sdc $::env(IR_TOP_SDC)
source $::env(ASAP7)/setRC.tcl

# Give M8 and M9 the wire resistance of the kit's extraction rules, in the
# units of setRC.tcl, because the platform leaves them at zero and the grid
# analysis stops on a layer without resistance (PSM-0021)
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
estimate_parasitics -placement

# Find the tile instances
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grs_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} {
  error "$stage: expected tiles u_tile0 to u_tile7, found '$tiles'"
}

# Take the workload activity at the top's inputs and at each tile's
# outputs. Synthesis renames the top's own registers, so most of them get
# the activity that OpenSTA propagates from there.
set activity_dir $::env(IR_ACTIVITY_DIR)
lassign [annotate_activity [read_activity $activity_dir/top.act]] ports outputs missing
puts "$stage: activity on $ports input ports and $outputs register and clock-gate outputs, $missing propagated"
set tile_outputs 0
foreach tile $tiles {
  set activity [read_activity $activity_dir/$tile.act]
  foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == output"] {
    set name [get_property $pin lib_pin_name]
    if {![dict exists $activity $name]} {
      error "$stage: no activity for $tile/$name"
    }
    annotate -pins $pin {*}[dict get $activity $name]
    incr tile_outputs
  }
}
puts "$stage: activity on $tile_outputs tile outputs"
lassign [annotated_pins $stage] annotated pins
puts [format "%s: %d of %d pins annotated (%.1f%%), the rest propagated" $stage $annotated $pins \
  [expr {100.0 * $annotated / $pins}]]
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "%s: power of the top's own cells %.2f mW" $stage [expr {1e3 * $power}]]

# Draw each tile's own workload power at its supply pins
foreach tile $tiles {
  set file [open $figures_dir/tile_$tile.txt]
  set text [read $file]
  close $file
  if {![regexp -line {^power ([0-9.e+-]+)$} $text -> tile_power]} {
    error "$stage: no power in $figures_dir/tile_$tile.txt"
  }
  set_pdnsim_inst_power -inst $tile -power $tile_power
  puts [format "%s: %s draws %.2f mW" $stage $tile [expr {1e3 * $tile_power}]]
}

# Collect the M9 straps of the rail as {x_low x_high y_low y_high} in um
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set straps {}
foreach swire [[$block findNet $net] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[llength $straps] == 0} {
  error "$stage: no M9 straps on $net"
}

# Write the rail's bumps as sources. Bump (i, j) sits at (25 + 50i, 25 + 50j)
# um, carries VDD where i + j is even, and feeds the M9 straps of its net
# under a 20 um square, as in scripts/top_bump_sources.tcl
set pitch 50.0
set first 25.0
set pad 20.0
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
set sources $figures_dir/bumps_$net.csv
set file [open $sources w]
set bumps 0
for {set i 0} {$first + $i * $pitch < $die_width} {incr i} {
  for {set j 0} {$first + $j * $pitch < $die_height} {incr j} {
    if {(($i + $j) % 2 == 0) != ($net eq "VDD")} continue
    set x [expr {$die_left + $first + $i * $pitch}]
    set y [expr {$die_bottom + $first + $j * $pitch}]
    set fed 0
    foreach strap $straps {
      lassign $strap x_low x_high y_low y_high
      set centre [expr {($x_low + $x_high) / 2}]
      if {abs($centre - $x) <= $pad / 2 && $y_low < $y + $pad / 2 && $y_high > $y - $pad / 2} {
        incr fed
      }
    }
    if {$fed == 0} {
      close $file
      error "$stage: bump ($i, $j) at ($x, $y) um meets no M9 strap of $net"
    }
    puts $file "$x,$y,$pad,$voltage"
    incr bumps
  }
}
close $file
puts "$stage: $bumps bumps over [llength $straps] M9 straps of $net"

# Solve the rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set voltages $figures_dir/top_$net.csv
utl::teeStringBegin
analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
set report [utl::teeStringEnd]
if {![regexp {Worstcase IR drop: ([0-9.e+-]+) V} $report -> worst]} {
  error "$stage: no drop reported for $net"
}
puts [format "%s: worst drop on the die %.3f mV at the workload's power" $stage [expr {1e3 * $worst}]]

# Read the voltage at each tile's supply pins. The grid analysis ties all
# supply pins of a macro to one node that draws the macro's current.
set sources [expr {$ports + $outputs + $tile_outputs}]
set figures [list "worst $worst" "power $power" "sources $sources [expr {$sources + $missing}]" \
  "pins $annotated $pins"]
set file [open $voltages]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] inst terminal layer x y node_voltage
  if {$inst ni $tiles || $terminal ne $net} continue
  set drop [expr {$net eq "VDD" ? $supply - $node_voltage : $node_voltage}]
  if {![info exists pin_drop($inst)] || $drop > $pin_drop($inst)} {
    set pin_drop($inst) $drop
    set pin_node($inst) [list $x $y]
  }
}
close $file
foreach tile $tiles {
  if {![info exists pin_drop($tile)]} {
    error "$stage: no voltage at the $net pins of $tile"
  }
  puts [format "%s: %s pins drop %.3f mV at (%s, %s) um" $stage $tile [expr {1e3 * $pin_drop($tile)}] {*}$pin_node($tile)]
  lappend figures "drop $tile $pin_drop($tile)" "at $tile [join $pin_node($tile)]"
}

# Give each tile's origin and orientation, to place its own worst point on the die
foreach tile $tiles {
  set inst [$block findInst $tile]
  lassign [$inst getOrigin] x y
  lappend figures [format "origin %s %.3f %.3f %s" $tile [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# Write the figures for the instance table
set output $figures_dir/top_$net.txt
set file [open $output w]
puts $file [join $figures \n]
close $file
puts "$stage: PASS, figures in $output"
