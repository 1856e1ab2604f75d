# Link mask ECO: detailed route of the new and changed nets, then fill

source flow/common/asap7.tcl
set out $::env(LINK_MASK_DIR)
set reports $out/reports
set_thread_count $::env(LINK_MASK_THREADS)
file mkdir $reports

read_db $out/1_insert.odb
set_routing_layers -signal M2-M7 -clock M5-M7

# Route the nets without wires on their global route; the start's wires stay
detailed_route -output_drc $reports/link_mask_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(TOP_DROUTE_END_ITER)
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
puts "route: [detailed_route_num_drvs] violations after detailed routing"

# Fill the rows with fillers of every Vt, as the start has
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $out/2_route.odb
