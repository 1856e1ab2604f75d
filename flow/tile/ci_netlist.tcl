# Netlist of CI's tile

read_db $::env(CI_NETLIST_DB)
write_verilog -remove_cells {TAPCELL*} $::env(CI_NETLIST)
puts "ci_netlist: $::env(CI_NETLIST) written"
