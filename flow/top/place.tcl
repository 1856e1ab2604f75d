# Top placement

set out $::env(TOP_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/2_3_pdn.odb

# Read timing views at SS
foreach lib $::env(TOP_PLACE_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TOP_TILE_LIB)

# Keep the kit's small cells out, as synthesis does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Buffer every port before the constraints are read, because buffer_ports
# skips an input under case analysis (test_mode)
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Read the func constraints and the kit's wire model
read_sdc $::env(TOP_SDC)
source $::env(ASAP7)/setRC.tcl

# Place around the fixed tiles
global_placement -density 0.6 -timing_driven -pad_left 1 -pad_right 1

# Stitch the top's flops into the sixteen chains by location. The flops are
# cut into equal strips by x, and each strip joins its chain on the link
# between the tiles that it lies between, so that it adds no trip along the
# band. Link t runs from tile t to tile t + 1; link -1 comes from scan_in,
# link 7 goes to scan_out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre_x {object} {
  set box [$object getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set tile_x {}
for {set t 0} {$t < 8} {incr t} {
  lappend tile_x [centre_x [$block findInst u_tile$t]]
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [centre_x $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set chains 16
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
  set link -1
  foreach x $tile_x {
    if {$x < $middle} {
      incr link
    }
  }

  # Find the link's sink pin: the next tile's scan input, or the input of
  # scan_out's port buffer
  if {$link < 7} {
    set sink [[$block findInst u_tile[expr {$link + 1}]] findITerm "scan_in\[$chain\]"]
  } else {
    set net [[[$block findInst u_tile7] findITerm "scan_out\[$chain\]"] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      error "place: chain $chain has [llength $sinks] sinks after tile 7"
    }
    set sink [lindex $sinks 0]
  }

  # Cut the link at the sink and run it through the strip, west to east
  set previous [$sink getNet]
  $sink disconnect
  foreach entry $strip {
    set flop [lindex $entry 1]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  $sink connect $previous
  lappend lengths [llength $strip]
  puts "place: chain $chain takes [llength $strip] top flops on link $link"
}
puts "place: $total top flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
estimate_parasitics -placement

# Repair slew, capacitance and long wires, then legalize. scan_en is freed
# first, so that repair buffers its fan-out to the eight tiles; under the func
# case analysis it is a constant that repair leaves alone.
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement

# Send the nets from the band to the south strip down the channels, once
# legalization has moved repair's buffers off the tiles
source flow/top/channels.tcl
route_across_channels $block BUFx4f_ASAP7_75t_R
detailed_placement
optimize_mirroring
check_placement -verbose

# Report in mode func, with scan_en held low again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_cell_usage

set block [ord::get_db_block]
set cells 0
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr tiles
  } elseif {![string match "TAP*" [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "placement: $cells top cells without taps, $tiles tiles"
puts [format "timing: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Connect the supplies of the buffers that placement and repair added
global_connect

write_db $out/3_place.odb
