# Channel width check between the tiles

set db_file $::env(CHECK_DB)
set limit 10.0
set failures 0

proc fail {message} {
  global failures
  puts "channels: $message"
  incr failures
}

# Load the top
puts "channels: database $db_file"
if {![file exists $db_file]} {
  puts "channels: $db_file is missing"
  puts "channels: FAIL"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the eight tiles
set tiles {}
for {set t 0} {$t < 8} {incr t} {
  set inst [$block findInst u_tile$t]
  if {$inst eq "NULL"} {
    fail "u_tile$t is missing"
    continue
  }
  set box [$inst getBBox]
  puts [format "channels: u_tile%d %s at (%.3f, %.3f) to (%.3f, %.3f) um, %s" $t [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getPlacementStatus]]
  if {![$inst isPlaced]} {
    fail "u_tile$t is not placed"
  }
  lappend tiles $inst
}
if {[llength $tiles] != 8} {
  puts "channels: FAIL"
  exit 1
}

# Measure each channel from west to east: sector t sits west of sector t+1
# in one row
for {set t 0} {$t < 7} {incr t} {
  set west [[lindex $tiles $t] getBBox]
  set east [[lindex $tiles [expr {$t + 1}]] getBBox]
  set gap [expr {double([$east xMin] - [$west xMax]) / $dbu}]
  puts [format "channels: u_tile%d to u_tile%d %.3f um" $t [expr {$t + 1}] $gap]
  if {[$west yMin] != [$east yMin] || [$west yMax] != [$east yMax]} {
    fail "u_tile$t and u_tile[expr {$t + 1}] are not in one row"
  }
  if {$gap < 0} {
    fail [format "u_tile%d overlaps u_tile%d or lies east of it" $t [expr {$t + 1}]]
  } elseif {$gap > $limit} {
    fail [format "channel from u_tile%d to u_tile%d is %.3f um, over %.0f um" $t [expr {$t + 1}] $gap $limit]
  }
}

if {$failures > 0} {
  puts "channels: FAIL"
  exit 1
}
puts "channels: PASS"
