# Parasitics of a routed database, in a session of its own, since extraction
# drops the router's patches from the database in memory. Reads EXTRACT_ODB,
# writes EXTRACT_SPEF.

source flow/common/net_names.tcl
set_thread_count $::env(EXTRACT_THREADS)
read_db $::env(EXTRACT_ODB)
rename_nets_apart extract

# Give the cuts the platform's resistance in ohms, which the technology LEF
# lacks, as the final stages do
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [$tech findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ASAP7)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) written"
