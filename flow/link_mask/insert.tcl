# Link mask ECO: the patch's cells in release 1.0's routed top
#
# Every start cell keeps its master and place. The cone copy of
# flow/link_mask/cone.py names each new pin's net by the register, port or
# cell output that release 1.0 already has, or by a new net. The new cells
# are placed near their loads, the new registers hang on existing leaves of
# the clk and axi_clk trees, and each joins its scan chain right after a
# flop of the same leaf, so that the tree gains no level and the chain no
# clock crossing.

source flow/common/asap7.tcl
source flow/tile/corners.tcl
source flow/top/corners.tcl
set out $::env(LINK_MASK_DIR)
set reports $out/reports
set_thread_count $::env(LINK_MASK_THREADS)
file mkdir $reports

read_top_corners {slow fast}
read_db $::env(LINK_MASK_START_ODB)
set_asap7_rules
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} $::env(LINK_MASK_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $out/eco_cells.tcl

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "insert: no instance $name in the start database"
  }
  return $inst
}

proc base_function {master} {
  if {[regexp {^([A-Z]+[0-9]*)x} $master -> base]} {
    return $base
  }
  return $master
}

# Record every start instance with its status, master and place
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "insert: [dict size $before] start instances, [dict size $start_nets] nets"
set file [open $out/start_nets.txt w]
puts $file [join [lsort [dict keys $start_nets]] "\n"]
close $file
global_route -start_incremental

# Resolve every reference to a net before anything is rewired
set nets [dict create]
proc resolve {reference} {
  global nets block
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set name [lindex $reference 1]
      if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $nets $name]
    }
    pin {
      lassign $reference kind name pin function
      set inst [find_inst $name]
      set master [[$inst getMaster] getName]
      if {$function ne "" && [base_function $master] ne $function} {
        error "insert: $name is $master in the start database, not a $function"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "insert: $name/$pin has no net in the start database"
      }
      return [$iterm getNet]
    }
    tile_pin {
      lassign $reference kind name pin
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "insert: $name/$pin has no net"
      }
      return $net
    }
    port {
      # take the port buffer's output, as the start's own loads do
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "insert: unknown reference $reference"
}
set cell_pins {}
foreach entry $link_mask_cells {
  lassign $entry name master pins
  foreach {pair} $pins {
    lassign $pair pin reference
    lappend cell_pins [list $name $pin [resolve $reference]]
  }
}
set flop_pins {}
foreach entry $link_mask_flops {
  lassign $entry name master d qn domain
  lappend flop_pins [list $name [resolve $d] [resolve $qn]]
}
set endpoint_pins {}
foreach entry $link_mask_endpoints {
  lassign $entry name pin reference
  lappend endpoint_pins [list $name $pin [resolve $reference]]
}

# Give every start net that feeds new pins a tap buffer of its own, so that
# the start net gains one load and the repair can buffer, size and swap on
# the new nets while every start net is held: a move that rewires a pin of
# a held net stops the repair with an error. The gates' inputs from the
# tile pins' nets need none.
set added {}
set taps [dict create]
set tap_cells [dict create]
set uses [dict create]
set tile_pin_nets [dict create]
foreach entry $link_mask_cells {
  foreach pair [lindex $entry 2] {
    lassign $pair pin reference
    if {[lindex $reference 0] eq "tile_pin"} {
      dict set tile_pin_nets [[resolve $reference] getName] 1
    }
  }
}
foreach entry $cell_pins {
  set net [lindex $entry 2]
  if {[dict exists $start_nets [$net getName]] && ![dict exists $tile_pin_nets [$net getName]]} {
    dict incr uses [$net getName]
  }
}
foreach entry $flop_pins {
  set net [lindex $entry 1]
  if {[dict exists $start_nets [$net getName]]} {
    dict incr uses [$net getName]
  }
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {name count} $uses {
  set tap [odb::dbInst_create $block $buffer_master link_mask_eco_tap[dict size $taps]]
  set tap_net [odb::dbNet_create $block link_mask_eco_tap[dict size $taps]_net]
  [$tap findITerm A] connect [$block findNet $name]
  [$tap findITerm Y] connect $tap_net
  dict set taps $name $tap_net
  dict set tap_cells $name $tap
  lappend added $tap
}
proc tapped {net} {
  global taps
  if {[dict exists $taps [$net getName]]} {
    return [dict get $taps [$net getName]]
  }
  return $net
}
set cell_pins [lmap entry $cell_pins {list [lindex $entry 0] [lindex $entry 1] [tapped [lindex $entry 2]]}]
set flop_pins [lmap entry $flop_pins {list [lindex $entry 0] [tapped [lindex $entry 1]] [lindex $entry 2]}]
puts "insert: [dict size $taps] start nets feed the new cells through a tap buffer"

# Create the logic cells
foreach entry $link_mask_cells {
  lassign $entry name master
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "insert: no master $master"
  }
  lappend added [odb::dbInst_create $block $cell_master $name]
}
foreach entry $cell_pins {
  lassign $entry name pin net
  [[$block findInst $name] findITerm $pin] connect $net
}

# Create each new register as a scan flop of its Vt, as the floorplan does
set flops {}
foreach entry $link_mask_flops flop_entry $flop_pins {
  lassign $entry name master d qn domain
  lassign $flop_entry name d_net qn_net
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    error "insert: register $name is $master"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] [db_name $name]]
  [$flop findITerm D] connect $d_net
  [$flop findITerm QN] connect $qn_net
  lappend flops [list $flop $domain $name]
  lappend added $flop
}

# Rewire the changed registers and the tiles' cal_valid pins
foreach entry $endpoint_pins {
  lassign $entry name pin net
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
puts "insert: [llength $link_mask_cells] logic cells and [llength $flops] registers added, [llength $endpoint_pins] pins rewired"

# Count the start cells that the rewiring left without loads. The frozen
# placement keeps them where they are.
set dead [dict create]
set found 1
while {$found} {
  set found 0
  dict for {name entry} $before {
    if {[dict exists $dead $name]} continue
    set inst [$block findInst $name]
    if {[$inst isBlock] || [string match SDFH* [lindex $entry 1]] || [string match TAPCELL* [lindex $entry 1]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      incr outputs
      set net [$iterm getNet]
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![dict exists $dead [[$other getInst] getName]]} {
          incr loads
        }
      }
    }
    if {$outputs && !$loads} {
      dict set dead $name 1
      set found 1
    }
  }
}
puts "insert: [dict size $dead] start cells left without loads"
set file [open $reports/link_mask_unloaded.txt w]
puts $file [join [lsort [dict keys $dead]] "\n"]
close $file

# Find the clock of a leaf net up its tree: clk or axi_clk
set leaf_domain [dict create]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc leaf_clock {net} {
  global leaf_domain
  set start [$net getName]
  if {[dict exists $leaf_domain $start]} {
    return [dict get $leaf_domain $start]
  }
  set clock ""
  for {set level 0} {$level < 60} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getInst] getName]
    if {[string match u_clk_mux.* $name]} {
      set clock clk
      break
    }
    if {[string match u_axi_clk_mux.* $name]} {
      set clock axi_clk
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set leaf_domain $start $clock
  return $clock
}

# Gather the start's scan flops by clock, with their places
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sinks {clk {} axi_clk {}}
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [leaf_clock [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "insert: no clock above $name"
  }
  dict lappend sinks $clock [list {*}[centre $inst] $inst]
}
puts "insert: [llength [dict get $sinks clk]] clk and [llength [dict get $sinks axi_clk]] axi_clk flops in the start"

# Find the flop of a clock nearest a point that has not been taken and
# whose output feeds the next scan input directly
proc chain_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop} {
      return $iterm
    }
  }
  return NULL
}
set taken {}
proc nearest_sink {clock x y} {
  global sinks taken
  set ranked {}
  foreach entry [dict get $sinks $clock] {
    lassign $entry sx sy inst
    lappend ranked [list [expr {abs($sx - $x) + 4.0 * abs($sy - $y)}] $inst]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    set inst [lindex $entry 1]
    if {[lsearch -exact $taken $inst] >= 0 || [chain_successor $inst] eq "NULL"} continue
    lappend taken $inst
    return $inst
  }
  error "insert: no free flop of $clock to follow in a chain"
}

# Place the gates in the south strip under their tile pins, and the
# registers beside a flop of their own clock: the link's copy near its
# tile's pin, the frame mark over the middle of its tile, the register near
# the slave's read register of its bit
set target [dict create]
set band_bottom [[[find_inst u_tile0] getBBox] yMax]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach entry $endpoint_pins {
  lassign $entry name pin net
  if {![string match u_tile* $name]} continue
  lassign [[[find_inst $name] findITerm $pin] getAvgXY] found x y
  set gate [[net_driver $net] getInst]
  dict set target [$gate getName] [list $x [expr {[$core yMin] + 270}]]
}
dict for {name tap} $tap_cells {
  set driver [net_driver [$block findNet $name]]
  if {$driver eq "NULL"} {
    set bterm [lindex [[$block findNet $name] getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    lassign [$driver getAvgXY] found x y
  }
  dict set target [$tap getName] [list $x [expr {max($y, $band_bottom + 1080)}]]
}
set anchors [dict create]
foreach entry $flops {
  lassign $entry flop clock name
  if {[regexp {link_masked\[(\d+)\]} $name -> bit]} {
    set tile [expr {$bit / 4}]
    set link [expr {$bit % 4}]
    lassign [[[find_inst u_tile$tile] findITerm "cal_valid\[$link\]"] getAvgXY] found x y
    set y [expr {[$die yMax] - 5400}]
  } elseif {[regexp {frame_last\[(\d+)\]} $name -> tile]} {
    lassign [centre [find_inst u_tile$tile]] x y
    set y [expr {[$die yMax] - 5400}]
  } elseif {[regexp {link_mask\[(\d+)\]} $name -> bit]} {
    lassign [centre [find_inst "s_axi_rdata\[$bit\]_reg"]] x y
  } else {
    error "insert: no place rule for $name"
  }
  set anchor [nearest_sink $clock $x $y]
  dict set anchors [$flop getName] $anchor
  dict set target [$flop getName] [centre $anchor]
}

# Place the logic at the mean of its loads, a few rounds, so that each cone
# stands by the register or pin that it feeds and only its inputs run far.
# A cell whose loads have no place yet takes the mean of all its pins.
proc pin_place {iterm} {
  global target
  set inst [$iterm getInst]
  if {[dict exists $target [$inst getName]]} {
    return [dict get $target [$inst getName]]
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    return ""
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set fixed [dict keys $target]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    if {[lsearch -exact $fixed [$inst getName]] >= 0} continue
    set places {load {} any {}}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set place [pin_place $other]
        if {$place eq ""} continue
        dict lappend places any $place
        if {[$iterm isOutputSignal]} {
          dict lappend places load $place
        }
      }
    }
    set chosen [dict get $places load]
    if {![llength $chosen]} {
      set chosen [dict get $places any]
    }
    if {[llength $chosen]} {
      set sx 0.0
      set sy 0.0
      foreach place $chosen {
        set sx [expr {$sx + [lindex $place 0]}]
        set sy [expr {$sy + [lindex $place 1]}]
      }
      set count [llength $chosen]
      set y [expr {max($sy / $count, $band_bottom + 1080)}]
      dict set target [$inst getName] [list [expr {round($sx / $count)}] [expr {round($y)}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $target [$inst getName]]} {
    error "insert: no place for [$inst getName]"
  }
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Give each register its anchor's clock leaf and scan enable, and put it in
# the chain right after the anchor
proc chain_of {flop} {
  for {set step 0} {$step < 2000} {incr step} {
    set net [[$flop findITerm QN] getNet]
    set next NULL
    set frontier [list $net]
    while {[llength $frontier] && $next eq "NULL"} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
          return $chain
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$inst isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
          return $chain
        }
        if {$pin eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      puts "insert: chain walk stops at [$flop getName], net [[[$flop findITerm QN] getNet] getName]:"
      foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        puts "insert:   [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
      }
      return ""
    }
    set flop $next
  }
  return ""
}
set chain_added [dict create]
set scan_taps {}
foreach entry $flops {
  lassign $entry flop clock name
  set anchor [dict get $anchors [$flop getName]]
  set leaf [[$anchor findITerm CLK] getNet]
  set successor [chain_successor $anchor]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]
  set previous [[$anchor findITerm QN] getNet]
  set tap [odb::dbInst_create $block $buffer_master link_mask_eco_scan[llength $scan_taps]]
  set tap_net [odb::dbNet_create $block link_mask_eco_scan[llength $scan_taps]_net]
  [$tap findITerm A] connect $previous
  [$tap findITerm Y] connect $tap_net
  lassign [centre $anchor] x y
  dict set target [$tap getName] [list $x $y]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend scan_taps $tap
  lappend added $tap
  $successor disconnect
  [$flop findITerm SI] connect $tap_net
  $successor connect [[$flop findITerm QN] getNet]
}
foreach entry $flops {
  lassign $entry flop clock name
  set chain [chain_of $flop]
  if {$chain eq ""} {
    error "insert: $name is in no chain"
  }
  dict incr chain_added $chain
  puts "insert: $name on leaf [[[$flop findITerm CLK] getNet] getName] after [[dict get $anchors [$flop getName]] getName], chain $chain"
}
for {set chain 0} {$chain < 16} {incr chain} {
  set count [expr {[dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0}]
  puts "insert: chain $chain gains $count flops"
}

# Legalize the new cells around the locked start
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ni {FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved 0
set worst 0
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
  set worst [expr {max($worst, $distance)}]
}
puts [format "insert: new cells legalized, largest move from the target %.1f um" $worst]

# Hold every start cell and net as it is, so that repair acts on the new
# nets alone. The hold stage clears the marks.
set new_loads [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set new_loads [$net getName] 1
    }
  }
}
set held_cells 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {[$inst isBlock]} continue
  set boundary 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $start_nets [$net getName]] && [$iterm isInputSignal]} {
      set boundary 1
    }
  }
  if {!$boundary} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
dict for {name flag} $start_nets {
  [$block findNet $name] setDoNotTouch 1
  incr held_nets
}
puts "insert: $held_cells start cells and $held_nets start nets held for the repair"

# Time the new paths on placement estimates
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
proc report_stage {stage} {
  global reports
  report_tile_slack $stage
  puts [format "%s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  set pins [get_pins -of_objects [get_nets link_mask_eco_net*]]
  report_checks -path_delay max -scenes slow -through $pins -group_path_count 10 -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -through $pins -group_path_count 10 -digits 1 > $reports/${stage}_hold.txt
}
report_stage insert_placed

# Repair slew, capacitance, setup and hold on the new nets. The hold stage
# repairs slew again on the extracted wires, so a margin of 10% is kept here.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set setup_margin [expr {0.05 * [get_property [get_clocks clk] period]}]
set held_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_timing -setup -setup_margin $setup_margin {*}$held_moves
repair_timing -hold -hold_margin $::env(TOP_HOLD_ECO_MARGIN) -setup_margin $setup_margin {*}$held_moves
repair_shift_hold $::env(TOP_HOLD_ECO_MARGIN)

# Legalize the repair's cells the same way
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
    incr repaired
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage insert_repaired
puts "insert: $repaired cells added by the repair, [llength $added] in all"

# List the nets to route: every net on a new cell
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
set file [open $reports/link_mask_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set start_touched 0
foreach name [dict keys $touched] {
  if {[dict exists $start_nets $name]} {
    incr start_touched
  }
}
puts "insert: [dict size $touched] nets to route, $start_touched of them start nets"

# Route the listed nets globally, the start's wires on them removed
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_link_mask.rpt
estimate_parasitics -global_routing
report_stage insert_routed

# Report the routed nets whose guides reach more than 20 um beyond their
# pins' box, the sign of a detour around a full region
proc span {xs ys} {
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set detours {}
set guided 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set gxs {}
  set gys {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend gxs [$box xMin] [$box xMax]
    lappend gys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 2 || ![llength $gxs]} continue
  incr guided
  set extra [expr {([span $gxs $gys] - [span $xs $ys]) / double($dbu)}]
  if {$extra > 20.0} {
    lappend detours [list $extra $name]
  }
}
puts "insert: $guided of [dict size $touched] nets with guides, [llength $detours] reach over 20 um beyond their pins"
foreach entry [lrange [lsort -real -decreasing -index 0 $detours] 0 4] {
  puts [format "insert:   %s, %.1f um beyond" [lindex $entry 1] [lindex $entry 0]]
}

# Restore the start cells' status
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 0]
  }
}
write_db $out/1_insert.odb
