# SLVT share check

source scripts/vt_share.tcl

set db_file $::env(CHECK_DB)

# Load the database
puts "vt: database $db_file"
if {![file exists $db_file]} {
  puts "vt: $db_file is missing"
  puts "vt: FAIL"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
puts "vt: design [$block getName], [llength [$block getInsts]] instances"

# Count the cells that the share leaves out, and any cell of no known flavour
set left_out [dict create fillers 0 taps 0 end_caps 0 macros 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr left_out macros
  } elseif {[$master isFiller]} {
    dict incr left_out fillers
  } elseif {[$master isEndCap]} {
    dict incr left_out end_caps
  } elseif {[string match TAPCELL* $name]} {
    dict incr left_out taps
  } elseif {![regexp {_ASAP7_75t_(L|R|SL)$} $name]} {
    dict incr unknown $name
  }
}
puts [format "vt: left out %d fillers and decaps, %d taps, %d end caps, %d macro instances" \
  [dict get $left_out fillers] [dict get $left_out taps] [dict get $left_out end_caps] [dict get $left_out macros]]

# Share of each flavour among the remaining cells
set limit 32.0
set counts [vt_share]
set total [tcl::mathop::+ {*}[dict values $counts]]
set failures 0
if {$total == 0} {
  puts "vt: no standard cells to count"
  incr failures
} else {
  dict for {flavour count} $counts {
    puts [format "vt: %-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "vt: SLVT %d of %d cells, %.2f%%, limit %.0f%%" [dict get $counts SL] $total $share $limit]
  if {$share > $limit} {
    puts [format "vt: SLVT share %.2f%% is over the limit of %.0f%%" $share $limit]
    incr failures
  }
}

# Every cell must be counted or left out by rule
dict for {name count} $unknown {
  puts "vt: $count cells of $name have no Vt flavour in their name"
  incr failures
}

if {$failures > 0} {
  puts "vt: FAIL"
  exit 1
}
puts "vt: PASS"
