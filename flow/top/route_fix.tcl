# Top route fix

# A marker that survives every iteration of the detailed route sits where a
# net's wire cannot keep its spacing, beside a supply via stack. Its signal
# nets lose their wires and are routed again under an obstruction on the
# marker's box, which is removed once the route is done. With no marker
# left, the database is saved unchanged.

source flow/common/asap7.tcl
set out $::env(TOP_DIR)
set reports $out/reports
set_thread_count $::env(TOP_BACK_THREADS)

read_db $out/5_3_droute.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Read the router's report: a type line, a sources line and a box line for
# each marker
set report $reports/route_drc.rpt
if {![file exists $report]} {
  error "route_fix: no router report $report"
}
set file [open $report]
set lines [split [read $file] "\n"]
close $file
set markers {}
set type ""
set sources {}
foreach line $lines {
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    set sources {}
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> list]} {
    set sources $list
  } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
      $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $type $sources $layer $x0 $y0 $x1 $y1]
  } elseif {[string trim $line] ne "" && ![regexp {^\s+(comment|cmt):} $line]} {
    error "route_fix: unparsed line in $report: $line"
  }
}
puts "route_fix: [llength $markers] markers in the router's report"

if {[llength $markers]} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set obstructions {}
  set rerouted [dict create]
  foreach marker $markers {
    lassign $marker type sources layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "route_fix: no layer $layer_name"
    }
    set signal 0
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_fix: no net $name"
      }
      if {[$net isSpecial]} continue
      incr signal
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted $name 1
    }
    if {!$signal} {
      error "route_fix: marker $type at ($x0, $y0) names no signal net"
    }
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    puts "route_fix: $type on $layer_name at ($x0, $y0) - ($x1, $y1), $sources"
  }
  puts "route_fix: [dict size $rerouted] nets lose their wires: [dict keys $rerouted]"

  detailed_route -output_drc $reports/route_fix_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(TOP_DROUTE_END_ITER)
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {![design_is_routed]} {
    error "route_fix: unrouted nets remain"
  }
  puts "route_fix: [detailed_route_num_drvs] violations after detailed routing"
  global_connect
}

write_db $out/5_3_route_fix.odb
