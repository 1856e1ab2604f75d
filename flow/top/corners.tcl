# Top timing corners

# Read the Liberty of each named corner (slow, typical, fast) ahead of the
# design, the tile's view of that corner included. The corner's files come
# from TOP_<CORNER>_LIBS.
proc read_top_corners {corners} {
  source $::env(ASAP7)/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(TOP_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Print the mean arrival at the top's registers and the arrival at each
# tile's clk pin, with the procedures of the sign-off SDC library
proc report_top_clock {stage} {
  set block [ord::get_db_block]
  foreach corner [sta::scenes] {
    puts [format "%s %s: mean clock arrival at the top's registers %.1f ps" $stage $corner \
      [mean_clock_arrival clk $corner]]
    for {set t 0} {$t < 8} {incr t} {
      set vertex [lindex [[get_pins u_tile$t/clk] vertices] 0]
      set arrival [::clock_arrival::at_vertex $vertex rise]
      if {[dict exists $arrival clk $corner]} {
        puts [format "%s %s: u_tile%d clk pin arrival %.1f ps" $stage $corner $t \
          [sta::time_sta_ui [dict get $arrival clk $corner]]]
      } else {
        puts "$stage $corner: u_tile$t clk pin has no clk arrival"
      }
    }
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[string match u_tile* [get_full_name $pin]]} continue
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrival clk $corner]} {
        lappend arrivals [sta::time_sta_ui [dict get $arrival clk $corner]]
      }
    }
    if {[llength $arrivals]} {
      puts [format "%s %s: top's clk registers from %.1f to %.1f ps" $stage $corner \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    report_clock_skew -setup -scenes $corner -digits 1
  }
}

# Repair hold from scan_en to the scan flops as mode shift sees it. The func
# constraints hold scan_en low, which leaves those paths untimed; here it is
# freed and launched at the registers' mean clock arrival, as the shift
# constraints launch it on scan_clk, whose tree is the same past the clock
# multiplexers. Without this, shift missed hold by 39 ps at the top's SE pins.
proc repair_shift_hold {margin} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_input_delay {*}[at_mean_arrival clk] 0 $port
  repair_timing -hold -hold_margin $margin -max_buffer_percent 60
  set_case_analysis 0 $port
}
