# CLOCK ARRIVALS

set block_instances $::env(BLOCKS)

# Midpoint of the early and late arrival of the clock's rising edge at a pin,
# the arrival that sign-off and the flow take for latency and skew.
proc clock_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "no rising edge of $clock reaches [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# The copy of a block that a pin lies in, or the top itself.
proc level_of {name} {
  global block_instances
  set head [lindex [split $name /] 0]
  if {$head in $block_instances} {
    return $head
  }
  return $::env(DESIGN)
}

proc levels {} {
  global block_instances
  return [concat [list $::env(DESIGN)] $block_instances]
}

# Clock pins of the clock's rising-edge registers, keyed by level and then by
# kind: registers, or macros, whose clock pins the flow schedules early.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set kind registers
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      set kind macros
    }
    dict lappend sinks [level_of [get_full_name $pin]] $kind $pin
  }
  return $sinks
}

proc sink_pins {sinks level kind} {
  set pins {}
  if {[dict exists $sinks $level]} {
    foreach {found pin} [dict get $sinks $level] {
      if {$found eq $kind} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
