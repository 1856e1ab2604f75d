# Tile outline and utilization check

set db_file $::env(CHECK_DB)
set netlist_file $::env(CHECK_NETLIST_DB)
set failures 0

proc fail {message} {
  global failures
  puts "utilization: $message"
  incr failures
}

# Frozen outline of the tile: die, and core four rows inside it
set frozen_die {146.88 73.44}
set frozen_core {144.72 71.28}
set target 54.0
set tolerance 1.0

foreach file [list $db_file $netlist_file] {
  if {![file exists $file]} {
    puts "utilization: $file is missing"
    puts "utilization: FAIL"
    exit 1
  }
}

# Sum the area of each kind of cell in a block
proc cell_areas {block} {
  set areas [dict create cells 0.0 fillers 0.0 taps 0.0 macros 0.0]
  set counts [dict create cells 0 fillers 0 taps 0 macros 0]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master isFiller]} {
      set kind fillers
    } elseif {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set kind taps
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $kind
  }
  return [list $areas $counts]
}

# Load the routed tile
puts "utilization: database $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set core_size [list [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
set core_area [expr {[lindex $core_size 0] * [lindex $core_size 1]}]
puts [format "utilization: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" {*}$die_size {*}$core_size $core_area]

# Check the outline against the frozen one, to the database unit
foreach what {die core} measured [list $die_size $core_size] frozen [list $frozen_die $frozen_core] {
  foreach axis {width height} value $measured wanted $frozen {
    if {round($value * $dbu) != round($wanted * $dbu)} {
      fail [format "%s %s is %.3f um, not the frozen %.3f um" $what $axis $value $wanted]
    }
  }
}
if {$core_area <= 0} {
  fail "the database has no core area"
  puts "utilization: FAIL"
  exit 1
}

# Report the placed and routed utilization, fillers and taps apart
lassign [cell_areas $block] areas counts
puts [format "utilization: database, standard cells %d, %.1f um2, %.2f%% of the core" \
  [dict get $counts cells] [dict get $areas cells] [expr {100 * [dict get $areas cells] / $core_area}]]
puts [format "utilization: database, taps %d, %.1f um2, %.2f%% of the core" \
  [dict get $counts taps] [dict get $areas taps] [expr {100 * [dict get $areas taps] / $core_area}]]
puts [format "utilization: database, fillers and decaps %d, %.1f um2, %.2f%% of the core" \
  [dict get $counts fillers] [dict get $areas fillers] [expr {100 * [dict get $areas fillers] / $core_area}]]
if {[dict get $counts macros] > 0} {
  fail "the tile holds [dict get $counts macros] macro instances"
}

# The outline was sized from the synthesized netlist with its flops swapped
# for scan flops, before taps, port buffers, repair and clock buffers, so
# the target compares that area with the core.
puts "utilization: frozen netlist $netlist_file"
puts "utilization: the target compares the synthesized netlist with scan flops, before taps and placement, with the core"
set netlist [odb::dbDatabase_create]
odb::read_db $netlist $netlist_file
set netlist_block [[$netlist getChip] getBlock]
lassign [cell_areas $netlist_block] netlist_areas netlist_counts
set netlist_area [dict get $netlist_areas cells]
puts [format "utilization: frozen netlist, standard cells %d, %.1f um2 (taps %d and fillers %d left out)" \
  [dict get $netlist_counts cells] $netlist_area [dict get $netlist_counts taps] [dict get $netlist_counts fillers]]
if {[dict get $netlist_counts cells] == 0} {
  fail "the frozen netlist holds no cells"
}
set utilization [expr {100 * $netlist_area / $core_area}]
puts [format "utilization: frozen netlist over the core %.2f%%, target %.0f%% +- %.0f" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  fail [format "the frozen netlist fills %.2f%% of the core, outside %.0f%% +- %.0f" $utilization $target $tolerance]
}

if {$failures > 0} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
