set checks [file dirname [info script]]
source $checks/common.tcl

# SESSION

set clock clk_core
set offset_limit 1.2
if {[catch {
  source $checks/session.tcl
  source $checks/clock.tcl
} message]} {
  unmeasured offsets "abs<=$offset_limit" $message
  finish
}

set unannotated [unannotated_drivers]
result unannotated_drivers $unannotated "==0" [expr {$unannotated == 0}]

# FLOW TABLES

# Rows of the flow's offsets.txt as {pin {corner {setup_before setup_after hold_before hold_after}}}.
proc read_offset_table {file} {
  set rows {}
  set corner ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+) corner, register mean arrival} $line -> corner]} {
      continue
    }
    if {$corner ne "" && [regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line \
        -> pin setup_before setup_after hold_before hold_after]} {
      dict set rows $pin $corner [list $setup_before $setup_after $hold_before $hold_after]
    }
  }
  close $channel
  return $rows
}

# Pairs of level and table; "-" stands for the top itself.
set flow_tables {}
foreach {level file} $::env(OFFSET_TABLES) {
  if {$level eq "-"} {
    set level $::env(DESIGN)
  }
  if {[need_file offset_table_$level found $file]} {
    dict set flow_tables $level [read_offset_table $file]
  }
}

# SRAM CLOCK PINS

set sinks [clock_sinks $clock]
set clock_pins {}
foreach level [levels] {
  lappend clock_pins {*}[sink_pins $sinks $level macros]
}
set wanted [expr {2 * $::env(SRAMS)}]
result sram_clock_pins [llength $clock_pins] "==$wanted" [expr {[llength $clock_pins] == $wanted}]

# The pins of the SRAM port that a clock pin times: its inputs, and the read
# data that it launches.
proc port_pins {clock_pin direction} {
  set port [string index [get_property $clock_pin lib_pin_name] 0]
  set found {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == $direction"] {
    set name [get_property $pin lib_pin_name]
    if {[string match ${port}_* $name] && $name ne "${port}_CLK"} {
      lappend found $pin
    }
  }
  return $found
}

# Worst path into or out of the port as {slack startpoint endpoint}, or {} if none.
proc worst_path {clock_pin side corner} {
  set paths {}
  set inputs [port_pins $clock_pin input]
  set outputs [port_pins $clock_pin output]
  if {[llength $inputs] > 0} {
    lappend paths {*}[find_timing_paths -to $inputs -path_delay $side -scenes $corner]
  }
  if {[llength $outputs] > 0} {
    lappend paths {*}[find_timing_paths -through $outputs -path_delay $side -scenes $corner]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# OFFSETS

# An offset is the pin's arrival less the mean arrival at the registers of its
# own level, so a pin clocked early has a negative offset.
set means {}
set offsets {}
foreach corner $corners {
  foreach level [levels] {
    set arrivals [lmap pin [sink_pins $sinks $level registers] { clock_arrival $clock $pin $corner }]
    if {[llength $arrivals] > 0} {
      dict set means $level $corner [mean $arrivals]
    }
  }
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    set level [level_of $name]
    if {![dict exists $means $level $corner]} {
      unmeasured offset_${name}_$corner "abs<=$offset_limit" "no register of $level to take a mean from"
      continue
    }
    set offset [expr {[clock_arrival $clock $pin $corner] - [dict get $means $level $corner]}]
    dict set offsets $name $corner $offset
    result offset_${name}_$corner [value $offset] "abs<=$offset_limit" [expr {abs($offset) <= $offset_limit}]
  }
}

# SLACK THROUGH EACH PIN

proc worst_over_corners {pin side} {
  global corners
  set worst {}
  foreach corner $corners {
    set path [worst_path $pin $side $corner]
    if {$path ne {} && ($worst eq {} || [lindex $path 0] < [lindex $worst 0])} {
      set worst $path
    }
  }
  return $worst
}

# Worst of the flow's figures at any corner, for one column of its table.
proc flow_figure {rows column} {
  set worst {}
  dict for {corner figures} $rows {
    set figure [lindex $figures $column]
    if {[string is double -strict $figure] && ($worst eq {} || $figure < $worst)} {
      set worst $figure
    }
  }
  if {$worst eq {}} {
    return "-"
  }
  return $worst
}

set table {}
lappend table [format "%-48s %7s %7s %7s %7s %15s %15s" pin "offset" "offset" setup hold "setup before" "hold before"]
lappend table [format "%-48s %7s %7s %7s %7s %15s %15s" "" slow fast slack slack "/ after" "/ after"]
set served {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set level [level_of $name]
  set row [list $name]
  foreach corner {slow fast} {
    if {[dict exists $offsets $name $corner]} {
      lappend row [value [dict get $offsets $name $corner]]
    } else {
      lappend row "-"
    }
  }

  set setup [worst_over_corners $pin max]
  set hold [worst_over_corners $pin min]
  if {$setup eq {} || $hold eq {}} {
    unmeasured slack_$name ">=0" "no setup or no hold path through the port of $name"
    lappend row - -
  } else {
    set slack [expr {min([lindex $setup 0], [lindex $hold 0])}]
    result slack_$name [value $slack] ">=0" [expr {$slack >= 0}]
    lappend row [value [lindex $setup 0]] [value [lindex $hold 0]]
    lappend served "$name setup [lindex $setup 1] -> [lindex $setup 2]"
    lappend served "$name hold  [lindex $hold 1] -> [lindex $hold 2]"
  }

  # The flow's table names the pin within its own level.
  set local [expr {$level eq $::env(DESIGN) ? $name : [string range $name [string length $level/] end]}]
  set flow_rows {}
  if {[dict exists $flow_tables $level]} {
    foreach corner $corners {
      if {[dict exists $flow_tables $level $local $corner]} {
        dict set flow_rows $corner [dict get $flow_tables $level $local $corner]
      } else {
        unmeasured offset_table_${name}_$corner found "no $corner row for $local in the flow's offset table of $level"
      }
    }
  }
  lappend row "[flow_figure $flow_rows 0] / [flow_figure $flow_rows 1]" "[flow_figure $flow_rows 2] / [flow_figure $flow_rows 3]"
  lappend table [format "%-48s %7s %7s %7s %7s %15s %15s" {*}$row]
}

# TABLE

set channel [open $::env(OFFSET_REPORT) w]
puts $channel "SRAM clock offsets of $clock against the mean register arrival of each level, in ns"
puts $channel "Slack is the worst over the corners; before and after are the flow's, at its own extraction."
puts $channel ""
puts $channel [join $table \n]
puts $channel ""
puts $channel "worst paths through each port"
puts $channel [join $served \n]
close $channel
puts [exec cat $::env(OFFSET_REPORT)]

finish
