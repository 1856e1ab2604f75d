# Top abstract

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]

# Make the M9 straps pins of their nets, where the bumps land. The grid was
# built without supply pins on M9, and the abstract would otherwise give
# only the stubs at the die edge. The database is not written back.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "top_abstract: no $name port"
  }
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "top_abstract: no M9 strap on $name"
  }
  puts "top_abstract: $straps M9 straps of $name written as pins"
}

# Cover every layer that the top uses, so that the chip routes no signal
# across it
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
puts "top_abstract: [file tail $::env(HANDOFF_OUT)] written"
