# Top grid without its M8 straps

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# Remove the M8 straps and every via that lands on M8, so that the M9
# straps under the bumps no longer reach M7
foreach net {VDD VSS} {
  set removed 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"M8" in $layers} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "bad: $removed M8 straps and vias removed from $net"
}

write_db $::env(BAD_OUTPUT)
