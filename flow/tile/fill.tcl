# Tile fill

source flow/common/asap7.tcl
set out $::env(TILE_DIR)
set_thread_count $::env(TILE_BACK_THREADS)

read_db $out/5_3_eco.odb

# Remove the keep-outs of the track rows first. The filler placer leaves
# them empty, and the registers there then stood on n-well pieces that no
# tap reached.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "fill: $removed placement keep-outs removed"

# Fill the rows with fillers of every Vt, since the placer fills each gap
# with the implant of its neighbours. Fill goes in after routing because it
# carries only the rails, and no decap cell is used, whose M1 could break
# spacing to wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Report area and save the routed tile
report_design_area
write_db $out/5_route.odb
