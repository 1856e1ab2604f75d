# Top floorplan

set out $::env(TOP_DIR)

# Read the kit, the tile abstract and the netlist
read_lef $::env(ASAP7_TECH_LEF)
foreach lef $::env(ASAP7_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_TILE_LEF)
read_verilog $out/1_synth.v
link_design grs_top

# Rebuild every DFFHQNx1 as SDFHx1 of the same Vt under its own name, with
# its scan enable on scan_en. The masters differ in their pins, so odb can't
# swap them in place. The scan inputs wait for the stitching after global
# placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $name -> vt]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $inst_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "floorplan: $swapped flops swapped for SDFHx1"

# Fail on any register left without a scan input. No Liberty is read
# here, so registers are found by their master's name.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    error "floorplan: [$inst getName] ($name) has no scan input"
  }
}

# Find the tiles and measure the abstract
set dbu [$block getDbUnitsPerMicron]
set tiles {}
for {set t 0} {$t < 8} {incr t} {
  set inst [$block findInst u_tile$t]
  if {$inst eq "NULL"} {
    error "floorplan: no instance u_tile$t"
  }
  lappend tiles $inst
}
set master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
puts "floorplan: tile $tile_width x $tile_height um"

# Tile origins stay on a 0.432 um step in x (M5 pitch and site width) and a
# 2.16 um step in y (M4 pitch and row height), so the tile pins land on the
# top's tracks
set step_x 0.432
set step_y 2.16
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc round_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Size the channels, margins and band
set tile_pitch [round_down [expr {$tile_width + 10.0}] $step_x]
set channel [expr {$tile_pitch - $tile_width}]
set side_margin 5.184
set south_margin [expr {2 * $step_y}]
set band 10.8
set die_width [round_up [expr {2 * $side_margin + 7 * $tile_pitch + $tile_width}] $step_x]
set band_bottom [round_up [expr {$south_margin + $tile_height}] 0.27]

# Keep the rows 1.08 um inside the die at the north and south edges. The
# grid's via stacks sit on every rail under the M7 straps, and on the outer
# rail they left the ports above them no room to turn aside (1,374 router
# violations in the edge rows).
set row 0.27
set edge 1.08
set die_height [round_up [expr {$band_bottom + $band + $edge - $row}] 0.54]
puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, band %.3f um, south margin %.3f um" \
  $die_width $die_height $channel [expr {$die_height - $band_bottom}] $south_margin]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge $die_width [expr {$die_height - $edge}]] -site asap7sc7p5t
source $::env(ASAP7)/openRoad/make_tracks.tcl

# Place the tiles west to east, sector t in u_tile<t>
for {set t 0} {$t < 8} {incr t} {
  set x [expr {$side_margin + $t * $tile_pitch}]
  place_inst -name u_tile$t -origin [list $x $south_margin] -orientation R0 -status FIRM
}

# Cut the rows around the tiles and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

write_db $out/2_1_floorplan.odb
