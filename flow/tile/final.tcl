# Tile final database, netlist and parasitics

source flow/common/asap7.tcl
set out $::env(TILE_DIR)
set_thread_count $::env(TILE_BACK_THREADS)

read_asap7_liberty
read_db $out/5_route.odb

# Connect the supplies of every cell
global_connect

# Rename the nets that share a name with an instance (the scan_en tree's
# branches), since no Verilog reader accepts the pair
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from their instances"

# Write the database, DEF and netlist ahead of extraction, which drops the
# router's patches from the database
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v

# Write the abstract for the top, whose routing may then cross the tile on
# M7 alone
write_abstract_lef -bloat_occupied_layers $out/grs_tile.lef

# Give the cuts the platform's resistance in ohms, which the technology LEF
# lacks, so that extraction counts the vias
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $cut] setResistance $ohms
}

# Extract parasitics with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ASAP7)/rcx_patterns.rules
write_spef $out/6_final.spef
puts "final: database, DEF, netlist, abstract and parasitics written"
