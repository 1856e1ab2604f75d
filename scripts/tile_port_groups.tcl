# Tile port groups

# Name, direction and pin patterns of every group, as the view and the flat
# netlist time them. scan_en is held in mode func and has no path there.
set tile_port_groups {
  cal          in  {cal_data[*] cal_valid[*]}
  trk_in       in  {trk_in[*]}
  trk_out      out {trk_out[*]}
  list         out {list_data[*] list_valid list_first}
  cfg          in  {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}
  cfg          out {cfg_rdata[*] cfg_rvalid}
  seam_west    in  {seam_w_in_*}
  seam_west    out {seam_w_out_*}
  seam_east    in  {seam_e_in_*}
  seam_east    out {seam_e_out_*}
  rst_frame    in  {rst_n frame_start}
  scan         in  {scan_en scan_in[*]}
  scan         out {scan_out[*]}
}

# Collect the pins of one group on every tile instance
proc tile_group_pins {tiles patterns} {
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $tile/$pattern]
    }
  }
  return $pins
}

# Find the worst path of one group and check (max or min). On the tile's
# views an input pin ends the path, so it is named by -to; in the flat
# netlist the pin is hierarchical and the path runs through it. Returns
# {slack startpoint endpoint}, or nothing when no path is timed.
proc tile_group_worst {pins direction check ends_at_pin} {
  if {$direction eq "in" && $ends_at_pin} {
    set ends [find_timing_paths -to $pins -path_delay $check -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -sort_by_slack]
  }
  set worst {}
  foreach end $ends {
    set slack [$end slack]
    if {[$end is_unconstrained] || $slack > 1.0} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set path [$end path]
      set worst [list $slack [get_full_name [lindex [$path pins] end]] [get_full_name [$end pin]]]
    }
  }
  return $worst
}

# Time every group and print one line for each: slack in ps, or "none"
# where no path is timed. The report gets the worst path of each group.
proc report_tile_groups {prefix tiles ends_at_pin report} {
  global tile_port_groups
  foreach {name direction patterns} $tile_port_groups {
    set pins [tile_group_pins $tiles $patterns]
    foreach check {max min} {
      set side [expr {$check eq "max" ? "setup" : "hold"}]
      if {[llength $pins] == 0} {
        puts "$prefix: port $name $direction $side none no pins"
        continue
      }
      set worst [tile_group_worst $pins $direction $check $ends_at_pin]
      if {$worst eq ""} {
        puts "$prefix: port $name $direction $side none no path"
        continue
      }
      lassign $worst slack from to
      puts [format "%s: port %s %s %s %.1f %s %s" $prefix $name $direction $side \
        [sta::time_sta_ui $slack] $from $to]
      set channel [open $report a]
      puts $channel "\nPort group $name $direction, $side\n"
      close $channel
      if {$direction eq "in" && $ends_at_pin} {
        report_checks -to $pins -path_delay $check -fields {slew cap input_pins} -digits 1 >> $report
      } else {
        report_checks -through $pins -path_delay $check -fields {slew cap input_pins} -digits 1 >> $report
      }
    }
  }
}
