# Top final database, netlist and parasitics

source flow/common/asap7.tcl
set out $::env(TOP_DIR)
set_thread_count $::env(TOP_BACK_THREADS)

read_db $out/5_7_clock.odb
global_connect

# Rename the nets that share a name with an instance, since no Verilog
# reader accepts the pair
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from their instances"

# Write the database, DEF and netlist ahead of extraction
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v

# Give the cuts the platform's resistance in ohms, which the technology LEF
# lacks, so that extraction counts the vias
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [$tech findLayer $cut] setResistance $ohms
}

# Extract the top's own wires with the platform's rules. The tiles'
# parasitics stay in their own SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ASAP7)/rcx_patterns.rules
write_spef $out/6_final.spef
puts "final: database, DEF, netlist and parasitics written"
