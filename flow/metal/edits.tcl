# CHANGE FILE COMMANDS

# Nets whose pins a change moved, in the order first touched.
set touched_nets {}

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets [$net getName]] < 0} {
    lappend touched_nets [$net getName]
  }
}

# Clock nets: those of the built trees, and what feeds them through buffers,
# inverters, delay cells, clock muxes and gates, which takes in the scan
# clock's nets ahead of the muxes. Selects and enables are not clock nets.
proc find_clock_nets {} {
  set found {}
  set queue {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set found [$net getName] 1
      lappend queue $net
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp|lgcp)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {S GATE SCE} || $input eq "NULL"
          || [dict exists $found [$input getName]]} {
        continue
      }
      dict set found [$input getName] 1
      lappend queue $input
    }
  }
  return [lsort [dict keys $found]]
}

proc clock_net {net} {
  return [expr {[lsearch -exact $::clock_nets [$net getName]] >= 0}]
}

# Moves an instance pin (INSTANCE/PIN) onto a net, which is made if it does not
# exist. A pin on a clock net, or a move onto one, stops the stage, since the
# clock wiring is held as the base has it. While planning, a change only names
# the nets that it will touch, so that they can be timed before it.
set planning 0
set planned_nets {}

proc rewire {pin net_name} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$split < 1 || $inst eq "NULL"} {
    error "eco: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin [string range $pin [expr {$split + 1}] end]"
  }
  set old [$iterm getNet]
  if {$::planning} {
    if {$old ne "NULL"} {
      lappend ::planned_nets [$old getName]
    }
    lappend ::planned_nets $net_name
    return
  }

  if {[$iterm getSigType] in {POWER GROUND}} {
    error "eco: $pin is a supply pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "eco: new net $net_name"
  }
  if {[clock_net $net]} {
    error "eco: $net_name is a clock net, which the stage holds"
  }
  if {$old ne "NULL" && $old eq $net} {
    error "eco: $pin is on $net_name already"
  }
  if {$old ne "NULL" && [clock_net $old]} {
    error "eco: $pin is on the clock net [$old getName], which the stage holds"
  }

  # Spares and their ties are dont_touch, and stay so once they are used.
  set kept {}
  foreach object [concat $inst $net [expr {$old eq "NULL" ? {} : $old}]] {
    lappend kept $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
  touch $net
  puts "eco: $pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# Every touched net must be whole after the change: one driver and a load, or,
# for a tie whose loads have all been taken, its driver alone.
proc check_touched {} {
  global touched_nets
  set block [ord::get_db_block]
  foreach name $touched_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$drivers != 1} {
      error "eco: net $name has $drivers drivers after the change"
    }
    if {$loads == 0 && ([$net getFirstOutput] eq "NULL"
        || ![string match spare_c*_tie* [[[$net getFirstOutput] getInst] getName]])} {
      error "eco: net $name drives nothing after the change"
    }
  }
}

# HELD CLOCK NETS

# The detailed router loads routed nets and may move them to make way, clock
# trunks included. Each clock net is therefore made special for the route,
# with a copy of its wire as special boxes, which the router takes as fixed;
# its own wire is set aside and put back untouched afterwards.
proc hold_clock_nets {} {
  set held {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach name $::clock_nets {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $special
  }
  return $held
}

proc release_clock_nets {held} {
  foreach {net wire special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

# ROUTE AND ANTENNAS

# Antennas are cured by the router's bridges alone, since its other cures add
# cells.
proc route_eco {name} {
  global results signal_layers
  detailed_route -output_drc $results/reports/${name}_drc.rpt -bridge_antennas \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
  return [drc_markers $results/reports/${name}_drc.rpt]
}

# Touched nets over the antenna ratio.
proc antenna_nets {} {
  global touched_nets
  set found {}
  foreach name $touched_nets {
    if {[check_antennas -net $name] > 0} {
      lappend found $name
    }
  }
  return $found
}

proc free_diode_near {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c[0-9]+_diode_[0-9]+$} [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] gate_x gate_y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$inst getName]]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free spare diode for [$net getName]"
  }
  return $best
}

# SLACK

# Worst setup and hold slack at each corner through a net's driver, as a dict
# of corner and {setup hold}, empty for a net without a driver.
proc net_slack {name} {
  global corners
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set driver [$net getFirstOutput]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set found {}
  foreach corner $corners {
    set setup [lindex [find_timing_paths -through $pin -path_delay max -scenes $corner] 0]
    set hold [lindex [find_timing_paths -through $pin -path_delay min -scenes $corner] 0]
    set figures {}
    foreach path [list $setup $hold] {
      if {$path eq ""} {
        lappend figures -
      } else {
        lappend figures [format %.3f [get_property $path slack]]
      }
    }
    dict set found $corner $figures
  }
  return $found
}
