# Tile detailed routing

source flow/common/asap7.tcl
set out $::env(TILE_DIR)
set reports $out/reports
set_thread_count $::env(TILE_BACK_THREADS)

read_db $out/5_1_grt.odb

# Route in detail, and keep the routed tile before fill
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(TILE_DROUTE_END_ITER)
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
# A capped run can end with violations left; they are counted here and in
# the sign-off's drc
puts "route: [detailed_route_num_drvs] violations after detailed routing"
write_db $out/5_2_droute.odb
