# Top detailed routing

source flow/common/asap7.tcl
set out $::env(TOP_DIR)
set reports $out/reports
set_thread_count $::env(TOP_BACK_THREADS)
file mkdir $reports

read_db $out/5_2_retime.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Keep signal wires off a spot beside the VSS via stack under the M7 strap
# in the channel between tiles 5 and 6 (box in um). Every earlier route
# left one M3 spacing marker there, between VSS and the scan_en branch of
# a column of scan flops, and only a route under an obstruction on that
# box cleared it. The obstruction is removed once the route is done.
set keepouts {
  {M3 938.664 61.529 938.718 61.543}
}
set obstructions {}
foreach keepout $keepouts {
  lassign $keepout layer_name x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "route: no layer $layer_name"
  }
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  puts "route: keep-out on $layer_name at ($x0, $y0) - ($x1, $y1)"
}

# Route in detail
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(TOP_DROUTE_END_ITER)
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}

# A capped run can end with violations left, which are counted here and in
# the sign-off's drc
puts "route: [detailed_route_num_drvs] violations after detailed routing"
global_connect
write_db $out/5_3_droute.odb
