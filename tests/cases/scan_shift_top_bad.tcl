# Damaged top netlist for the scan shift simulation

read_lef $::env(ASAP7_TECH_LEF)
foreach lef $::env(ASAP7_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BAD_TILE_LEF)
read_verilog $::env(BAD_SOURCE)
link_design grs_top
set block [ord::get_db_block]

# Swap tiles 2 and 3 on chain 0: tile 3 takes tile 2's place in the chain
# and tile 2 takes tile 3's, so the chain runs 0, 1, 3, 2, 4 and on
set chain 0
proc chain_pin {tile port} {
  global block chain
  return [[$block findInst u_tile$tile] findITerm "$port\[$chain\]"]
}
set nets {}
foreach tile {2 3} {
  foreach port {scan_in scan_out} {
    set iterm [chain_pin $tile $port]
    dict set nets $tile,$port [$iterm getNet]
    $iterm disconnect
  }
}
[chain_pin 3 scan_in] connect [dict get $nets 2,scan_in]
[chain_pin 3 scan_out] connect [dict get $nets 2,scan_out]
[chain_pin 2 scan_in] connect [dict get $nets 3,scan_in]
[chain_pin 2 scan_out] connect [dict get $nets 3,scan_out]
puts "bad: tiles 2 and 3 swapped on chain $chain"

write_verilog $::env(BAD_OUTPUT)
