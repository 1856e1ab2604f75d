# Scan chain trace

set design $::env(SCAN_DESIGN)
set failures 0

proc fail {message} {
  global failures
  puts "trace: FAIL $message"
  incr failures
}

# Read the netlists on the kit's LEF alone, since the trace needs no timing
suppress_message ORD 2011
read_lef $::env(ASAP7_TECH_LEF)
foreach lef $::env(ASAP7_CELL_LEFS) {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  puts "trace: reading $netlist"
  read_verilog $netlist
}
link_design $design
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
puts "trace: $design has $cell_count cells"

# Count the scan flops, and fail on any register without a scan input
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    dict incr plain $master
  }
}
dict for {master count} $plain {
  fail "$count cells of $master are registers without a scan input"
}
puts "trace: $scan_flops scan flops"

# Find the drivers of a net
proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Tell which part of the design holds a flop: a tile instance or the top
proc owner_of {inst} {
  if {[regexp {^u_tile(\d+)/} [$inst getName] -> tile]} {
    return tile$tile
  }
  return top
}

# Walk every chain back from scan_out[k] to its scan_in port. Each flop
# stage inverts (SI to QN), and so does every inverter on the links.
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count != 16} {
  fail "$chain_count scan_out ports, not 16"
}
set seen [dict create]
set file [open $::env(SCAN_CHAINS_FILE) w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  set start ""
  set steps 0
  set broken 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set start [$bterm getName]
      }
    }
    if {$start ne ""} break
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      fail "chain $chain: net [$net getName] has [llength $drivers] drivers"
      set broken 1
      break
    }
    set iterm [lindex $drivers 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict exists $seen [$inst getName]]} {
        fail "chain $chain: [$inst getName] is already on chain [dict get $seen [$inst getName]]"
        set broken 1
        break
      }
      dict set seen [$inst getName] $chain
      lappend flops $inst
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "Y"} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "Y"} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      fail "chain $chain: [$inst getName] ($master) drives the chain from pin $pin"
      set broken 1
      break
    }
    if {[incr steps] > $cell_count} {
      fail "chain $chain: runs in a loop"
      set broken 1
      break
    }
  }
  if {$broken} continue
  if {$start ne "scan_in\[$chain\]"} {
    if {$start eq ""} {
      fail "chain $chain: an SI pin is unconnected"
    } else {
      fail "chain $chain: starts at $start"
    }
    continue
  }

  # Put the chain in shift order and count its flops by owner
  set flops [lreverse $flops]
  set length [llength $flops]
  set parity [expr {$inversions % 2}]
  set owners {}
  set counts {}
  foreach flop $flops {
    set owner [owner_of $flop]
    if {$owner eq [lindex $owners end]} {
      lset counts end [expr {[lindex $counts end] + 1}]
    } else {
      lappend owners $owner
      lappend counts 1
    }
  }
  set parts ""
  if {$design eq "grs_top"} {
    # Tiles 0 to 7 in order, with the top's share once, on the link between
    # the two tiles its strip lies between (or before tile 0 or after
    # tile 7), as the stitching puts it
    set tiles [lsearch -all -inline -not -exact $owners top]
    set shares [llength [lsearch -all -exact $owners top]]
    if {$tiles ne {tile0 tile1 tile2 tile3 tile4 tile5 tile6 tile7} || $shares != 1} {
      fail "chain $chain: runs through $owners, not tiles 0 to 7 in order with one share of the top's registers"
    }
    set parts " ([join $counts { + }])"
  }
  puts "trace: chain $chain: $length flops$parts, [expr {$parity ? {inverting} : {non-inverting}}]"
  puts $file "$chain $length $parity"
  lappend lengths $length
}
close $file

# Every scan flop must sit on exactly one chain
set off_chain [expr {$scan_flops - [dict size $seen]}]
if {$off_chain > 0} {
  fail "$off_chain scan flops are on no chain"
}

# Hold the chain lengths to the plan: equal to within one flop in the
# tile, and within 5% of the longest at the top
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "trace: [llength $lengths] of $chain_count chains traced, $shortest to $longest flops"
  if {$design eq "grs_top"} {
    set allowed [expr {int(0.05 * $longest)}]
  } else {
    set allowed 1
  }
  if {$longest - $shortest > $allowed} {
    fail "chain lengths differ by [expr {$longest - $shortest}] flops, more than $allowed"
  }
}

# Verilog keeps nets and instances in one name space, so a net named like
# an instance makes the netlist unreadable for a simulator. Count them as
# a failure, and rename them in the copy so that the shift can still run.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  fail "[llength $clashes] nets share their names with instances, first [lindex $clashes 0]"
  foreach name $clashes {
    [$block findNet $name] rename "${name}_net"
  }
}

# Keep only the cells that reach a scan input, scan enable or clock pin of
# a flop or clock gate, or a scan_out port. The D pins of the flops and the
# enables of the gates are left undriven, so they are unknown during the
# shift, and a shift that depends on the functional logic fails.
set kept [dict create]
set nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set pins {SI SE CLK}
  } elseif {[string match ICG* $master]} {
    set pins {CLK SE}
  } else {
    continue
  }
  dict set kept [$inst getName] 1
  foreach pin $pins {
    lappend nets [[$inst findITerm $pin] getNet]
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend nets [[$block findBTerm "scan_out\[$chain\]"] getNet]
}
set visited [dict create]
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [drivers_of $net] {
    set inst [$iterm getInst]
    if {[dict exists $kept [$inst getName]]} continue
    dict set kept [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "trace: [dict size $kept] cells kept for the shift, $removed functional cells removed"

# Write the netlist to simulate and the masters it uses
write_verilog $::env(SCAN_SIM_NETLIST)
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set file [open $::env(SCAN_MASTERS_FILE) w]
puts $file [join [lsort [dict keys $masters]] "\n"]
close $file

if {$failures > 0} {
  puts "trace: $failures failures"
  exit 1
}
puts "trace: every chain traced"
