# Damaged tile netlist for the scan shift simulation

read_lef $::env(ASAP7_TECH_LEF)
foreach lef $::env(ASAP7_CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(BAD_SOURCE)
link_design grs_tile
set block [ord::get_db_block]

# Find the flop at the end of a chain, past any buffers or inverters
proc last_flop {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  while 1 {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Swap the scan inputs of the last flops of chains 3 and 7
set first [[last_flop 3] findITerm SI]
set second [[last_flop 7] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "bad: swapped the scan inputs at the ends of chains 3 and 7"

# Leave the scan enable of the last flop of chain 5 open
set flop [last_flop 5]
[$flop findITerm SE] disconnect
puts "bad: [$flop getName] on chain 5 has no scan enable"

write_verilog $::env(BAD_OUTPUT)
