# Damaged database for the SLVT share check

read_db $::env(BAD_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap two cells in five for their SLVT twins
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  incr index
  if {$index % 5 >= 2} continue
  set twin [$db findMaster "${stem}SL"]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "bad: $swapped cells swapped to SLVT"

write_db $::env(BAD_OUTPUT)
