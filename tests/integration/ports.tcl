# PORT GROUPS
# Each group names the ports of one interface and whether its paths start or end there.
# The reset groups count paths into registers alone. In both modes hresetn also reaches
# ahb_readyout through logic, and that path, timed with the outputs, would hide the reset
# arcs. Both modes hold scan_en and test_mode constant, so their group stays untimed.
set port_groups(func) {
  west_in   from {west_data[*] west_valid[*]}
  west_out  to   {west_ready[*]}
  east_in   from {east_ready}
  east_out  to   {east_data[*] east_valid east_last}
  ahb_in    from {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}
  ahb_out   to   {ahb_readyout ahb_rdata[*] ahb_resp}
  scan_in   from {scan_in[*]}
  scan_out  to   {scan_out[*]}
  core_rst  into {core_rst_n}
  hresetn   into {hresetn}
  test      from {scan_en test_mode}
}
set port_groups(shift) {
  data_in   from {west_data[*] west_valid[*] east_ready ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}
  data_out  to   {west_ready[*] east_data[*] east_valid east_last ahb_readyout ahb_rdata[*] ahb_resp}
  scan_in   from {scan_in[*]}
  scan_out  to   {scan_out[*]}
  core_rst  into {core_rst_n}
  hresetn   into {hresetn}
  test      from {scan_en test_mode}
}

# SLACK

# Worst slack of the paths that start or end at one port, or "-" if none is timed. With
# "into" the paths start at the port and those that end at a port are skipped, so each
# path group is searched deep enough to pass every output.
proc port_slack {direction port side corner} {
  if {$direction eq "into"} {
    set paths [find_timing_paths -from $port -path_delay $side -scenes $corner \
      -group_path_count [expr {[llength [all_outputs]] + 1}] -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -$direction $port -path_delay $side -scenes $corner -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    if {$direction eq "into" && [get_ports -quiet [get_full_name [get_property $path endpoint]]] ne ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

# One line a port: "PORT view|flat|copy|source MODE CORNER GROUP PORT SETUP HOLD".
proc report_port_slacks {label mode corner} {
  global port_groups
  foreach {group direction ports} $port_groups($mode) {
    set members {}
    foreach port [get_ports $ports] {
      lappend members [list [get_full_name $port] $port]
    }
    foreach member [lsort -dictionary -index 0 $members] {
      lassign $member name port
      puts [format "PORT %-6s %-5s %-4s %-9s %-15s %8s %8s" $label $mode $corner $group $name \
        [port_slack $direction $port max $corner] [port_slack $direction $port min $corner]]
    }
  }
}
