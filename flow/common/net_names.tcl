# Rename the nets that share a name with an instance (the scan_en tree's
# branches, the clock's delay cells), as the final stages do, since a SPEF
# node "NAME:N" of such a net reads as a pin of the instance NAME
proc rename_nets_apart {stage} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "$stage: $renamed nets renamed apart from their instances"
}
