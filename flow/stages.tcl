# CLOCK ARRIVALS

# Midpoint of the early and late arrival of the clock's rising edge at a pin.
proc clock_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "clock: no rising edge of $clock reaches $pin at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

proc macro_clock_pins {macros pins} {
  set found {}
  foreach inst $macros {
    foreach pin $pins {
      lappend found [$inst getName]/$pin
    }
  }
  return $found
}

# The SRAM pins timed against one clock pin: A_CLK checks A_ADDR, A_DIN and the
# enables, and launches A_DOUT.
proc macro_port_pins {clock_pin direction} {
  lassign [split $clock_pin /] inst name
  set port [string index $name 0]
  if {$direction eq "input"} {
    set pattern "^${port}_(ADDR|DIN|BM|MEN|WEN|REN)"
  } else {
    set pattern "^${port}_DOUT"
  }
  set found {}
  foreach pin [get_pins -quiet $inst/${port}_*] {
    if {[regexp $pattern [get_property $pin lib_pin_name]]} {
      lappend found $pin
    }
  }
  return $found
}

# Worst path to or from the pins as {slack startpoint endpoint}, or {} if none.
proc worst_path {side direction pins corner} {
  if {[llength $pins] == 0} {
    return {}
  }
  if {$direction eq "input"} {
    set paths [find_timing_paths -to $pins -path_delay $side -scenes $corner]
  } else {
    set paths [find_timing_paths -through $pins -path_delay $side -scenes $corner]
  }
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc worst_of {paths} {
  set worst {}
  foreach path $paths {
    if {$path ne {} && ($worst eq {} || [lindex $path 0] < [lindex $worst 0])} {
      set worst $path
    }
  }
  return $worst
}

# {setup hold} worst paths through the SRAM port of one clock pin.
proc macro_port_paths {clock_pin corner} {
  set inputs [macro_port_pins $clock_pin input]
  set outputs [macro_port_pins $clock_pin output]
  set found {}
  foreach side {max min} {
    lappend found [worst_of [list [worst_path $side input $inputs $corner] [worst_path $side output $outputs $corner]]]
  }
  return $found
}

# CLOCK OFFSETS

# Delay cells go in front of a pin until the measured value comes within the
# tolerance of the target. A cell that overshoots is taken out again and a
# smaller one is tried. Each cell is legalized before it is timed, since the
# weak delay cells move by a tenth of a nanosecond with their wire.
proc pad_clock {load_pin location target measure {name clock_pad}} {
  global delay_cells offset_tolerance
  set added {}
  foreach cell $delay_cells {
    while {[{*}$measure] < $target - $offset_tolerance} {
      set pad [insert_buffer -buffer_cell $cell -load_pins $load_pin -location $location \
        -buffer_name $name -net_name $name]
      detailed_placement
      estimate_parasitics -placement
      if {[{*}$measure] > $target + $offset_tolerance} {
        remove_buffers $pad
        estimate_parasitics -placement
        break
      }
      lappend added $pad
      set load_pin [get_pins -of_objects $pad -filter "direction == input"]
    }
  }
  return $added
}

proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc sram_arrival {sram} {
  global sram_clock_pins
  set sum 0.0
  foreach pin $sram_clock_pins {
    set sum [expr {$sum + [clock_arrival clk_core $sram/$pin slow]}]
  }
  return [expr {$sum / [llength $sram_clock_pins]}]
}

# REGISTER TREE

# Register clock pins of a clock, macros and clock gates left out.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]] > 0} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# {least mean most} of the clock's arrival at the pins.
proc arrival_range {clock pins corner} {
  set arrivals [lmap pin $pins { clock_arrival $clock $pin $corner }]
  return [list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# Insertion delay and spread of the register clock pins at each corner.
proc report_register_clock {file clock corners} {
  set pins [register_clock_pins $clock]
  set channel [open $file w]
  puts $channel [format "%s insertion delay at %d register clock pins, in ns" $clock [llength $pins]]
  puts $channel [format "%-6s %7s %7s %7s %7s" corner least mean most spread]
  foreach corner $corners {
    lassign [arrival_range $clock $pins $corner] least mean most
    puts $channel [format "%-6s %7.3f %7.3f %7.3f %7.3f" $corner $least $mean $most [expr {$most - $least}]]
  }
  close $channel
  puts [exec cat $file]
}

# PARTITION CLOCKS

# Latency from a hardened block's clock pin to its latest register, as the
# block's timing view of the corner gives it at the slew the pin sees.
proc block_clock_latency {pin corner} {
  global liberty
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  foreach file $liberty($corner) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices "cell\\s*\\(\"?$cell\"?\\)" $text at]} {
      continue
    }
    if {![regexp -indices -start [lindex $at 0] "pin\\s*\\(\"?$name\"?\\)" $text at]} {
      continue
    }
    set at [string first max_clock_tree_path $text [lindex $at 0]]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "clock: the $corner view of $cell gives no clock tree latency at $name"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set slews [split $index ,]
    set values [split $values ,]
    set slew [get_property $pin slew_max_rise]
    set last [expr {[llength $slews] - 2}]
    set i 0
    while {$i < $last && $slew > [lindex $slews $i+1]} {
      incr i
    }
    lassign [lrange $slews $i $i+1] slew_0 slew_1
    lassign [lrange $values $i $i+1] value_0 value_1
    return [expr {$value_0 + ($value_1 - $value_0) * ($slew - $slew_0) / ($slew_1 - $slew_0)}]
  }
  error "clock: no $corner view holds $cell"
}

# Clock pins of the hardened partitions, the SRAMs left out.
proc partition_clock_pins {clock} {
  global sram_name
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock] && [$master getName] ne $sram_name} {
      lappend found [get_full_name $pin]
    }
  }
  return [lsort $found]
}

# Clock arrival at each partition's pin and at its latest register, against the
# top's own registers. The spread across levels takes both.
proc report_partition_clock {file clock corners} {
  set partition_pins [partition_clock_pins $clock]
  set pins [register_clock_pins $clock]
  set channel [open $file w]
  puts $channel "$clock at the partitions and the top's registers, in ns"
  puts $channel [format "%-6s %-20s %7s %9s" corner "partition pin" pin registers]
  foreach corner $corners {
    set arrivals {}
    foreach pin $partition_pins {
      set arrival [clock_arrival $clock $pin $corner]
      set registers [expr {$arrival + [block_clock_latency [get_pins $pin] $corner]}]
      lappend arrivals $registers
      puts $channel [format "%-6s %-20s %7.3f %9.3f" $corner $pin $arrival $registers]
    }
    lassign [arrival_range $clock $pins $corner] least mean most
    lappend arrivals $least $most
    puts $channel [format "%-6s %-20s %7s %9.3f mean, %.3f to %.3f" $corner "top registers" "" $mean $least $most]
    puts $channel [format "%-6s %-20s %7s %9.3f" $corner "across levels" "" \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
  close $channel
  puts [exec cat $file]
}

# A buffer or delay cell on a port's way, such as a port buffer or a hold cell.
proc chain_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The partition pins that an input port's net reaches through buffers and
# delay cells alone, or {} if it reaches anything else. Diodes are passed over.
proc partition_loads {net} {
  for {set step 0} {$step < 32} {incr step} {
    set loads {}
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lappend loads [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[chain_cell $inst]} {
        lappend cells $inst
      } else {
        return {}
      }
    }
    if {[llength $cells] == 0} {
      return $loads
    }
    if {[llength $cells] > 1 || [llength $loads] > 0} {
      return {}
    }
    set net [[[lindex $cells 0] getFirstOutput] getNet]
  }
  return {}
}

# Whether an output port's net is driven by a partition through buffers and
# delay cells alone.
proc partition_driven {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {![chain_cell $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Ports that reach the partitions with no top logic between, only port
# buffers and hold cells, as {pins ports}: the partition pins that such inputs
# drive, and such outputs.
proc partition_ports {} {
  set into {}
  set out {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend into {*}[partition_loads $net]
    } elseif {[partition_driven $net]} {
      lappend out [$bterm getName]
    }
  }
  return [list [get_pins -quiet $into] [get_ports -quiet $out]]
}

# Worst hold slack into and out of the partitions at those ports, as {in out}.
proc partition_port_hold {corner} {
  lassign [partition_ports] into out
  return [list [lindex [worst_path min input $into $corner] 0] [lindex [worst_path min input $out $corner] 0]]
}

# Whether any hold check ends under the floor.
proc hold_missed {corner floor} {
  return [expr {[llength [find_timing_paths -path_delay min -scenes $corner -slack_max $floor]] > 0}]
}

# OFFSET TABLE

# Lists each SRAM clock pin with its arrival against the register mean, and the worst
# setup and hold paths through its port. The slack before the offset is timed with
# the pin set to the register mean as an ideal latency.
proc write_offset_table {file clock clock_pins corners} {
  set rows {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    foreach pin $clock_pins {
      set arrival [clock_arrival $clock $pin $corner]
      dict set rows $pin $corner [list $arrival [expr {$mean - $arrival}] {*}[macro_port_paths $pin $corner]]
    }
    set_clock_latency $mean [get_pins $clock_pins]
    foreach pin $clock_pins {
      dict set before $pin $corner [macro_port_paths $pin $corner]
    }
    unset_clock_latency [get_pins $clock_pins]
    dict set means $corner $mean
  }

  set channel [open $file w]
  puts $channel "SRAM clock offsets of $clock"
  foreach corner $corners {
    puts $channel ""
    puts $channel [format "%s corner, register mean arrival %.3f ns" $corner [dict get $means $corner]]
    puts $channel [format "%-36s %8s %7s %13s %12s %12s %11s" \
      pin arrival offset "setup before" "setup after" "hold before" "hold after"]
    foreach pin $clock_pins {
      lassign [dict get $rows $pin $corner] arrival offset setup hold
      lassign [dict get $before $pin $corner] setup_before hold_before
      puts $channel [format "%-36s %8.3f %7.3f %13s %12s %12s %11s" $pin $arrival $offset \
        [slack_text $setup_before] [slack_text $setup] [slack_text $hold_before] [slack_text $hold]]
    }
    puts $channel ""
    puts $channel "worst paths with the offset"
    foreach pin $clock_pins {
      lassign [dict get $rows $pin $corner] arrival offset setup hold
      foreach {check path} [list setup $setup hold $hold] {
        if {$path ne {}} {
          puts $channel [format "  %-36s %-5s %s -> %s" $pin $check [lindex $path 1] [lindex $path 2]]
        }
      }
    }
  }
  close $channel
  puts [exec cat $file]
}

proc slack_text {path} {
  if {$path eq {}} {
    return "-"
  }
  return [format "%.3f" [lindex $path 0]]
}

# PARTITION DIODES

# The lanes' abstract hides the gates and drivers under their own wiring, so
# a top net across a lane's edge can charge a gate that the top's antenna
# check never sees. Each such net gets a diode before it is routed: beside the
# lane pin for a lane input, and beside every gate that a lane output drives.
proc diode_near {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x / double($dbu) - $x) + abs($diode_y / double($dbu) - $y) < 20.0} {
      return 1
    }
  }
  return 0
}

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set name partition_diode_[llength [$block getInsts]]
  while {[$block findInst $name] ne "NULL"} {
    append name _
  }
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $diode setPlacementStatus PLACED
}

proc partition_diodes {} {
  global side_halo sram_name
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set added 0
  foreach lane [$block getInsts] {
    set master [$lane getMaster]
    if {![$master isBlock] || [$master getName] eq $sram_name} {
      continue
    }
    set box [$lane getBBox]
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        set sides [list \
          [list [expr {$x - [$box xMin] / double($dbu)}] -1 0] \
          [list [expr {[$box xMax] / double($dbu) - $x}] 1 0] \
          [list [expr {$y - [$box yMin] / double($dbu)}] 0 -1] \
          [list [expr {[$box yMax] / double($dbu) - $y}] 0 1]]
        lassign [lindex [lsort -real -index 0 $sides] 0] gap step_x step_y
        set x [expr {$x + $step_x * ($side_halo + 2.0)}]
        set y [expr {$y + $step_y * ($side_halo + 2.0)}]
        if {$x * $dbu < [$core xMin] || $x * $dbu > [$core xMax] || $y * $dbu < [$core yMin] || $y * $dbu > [$core yMax]} {
          continue
        }
        if {![diode_near $net $x $y]} {
          add_diode $net $x $y
          incr added
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock] \
              || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          lassign [$inst getLocation] x y
          set x [expr {$x / double($dbu)}]
          set y [expr {$y / double($dbu)}]
          if {![diode_near $net $x $y]} {
            add_diode $net $x $y
            incr added
          }
        }
      }
    }
  }
  return $added
}

# HOLD CELLS

# Hold repair names the cells it adds hold<N>, and also turns port buffers into
# delay cells. Delay cells of the clock branches are no hold cells.
proc hold_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
      lappend found $inst
    } elseif {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![string match clock_pad* $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc cells_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc standard_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Appends the hold slack of each corner and the hold cells to a stage report.
proc report_hold {name} {
  global results corners
  set channel [open $results/reports/$name.rpt a]
  foreach corner $corners {
    puts $channel [format "%-5s hold worst slack %.3f tns %.3f" $corner \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  set cells [hold_cells]
  set area [cells_area $cells]
  puts $channel [format "hold cells %d, %.0f um2, %.2f%% of the standard-cell area" \
    [llength $cells] $area [expr {100.0 * $area / [cells_area [standard_cells]]}]]
  close $channel
}

# HOLD REPAIR

# Scan enable is freed so that the shift paths into SCD get hold repair too. Its
# own paths to SCE are left out, since it is constant in both modes.
proc repair_hold {margin} {
  global scan_enable
  unset_case_analysis [get_ports $scan_enable]
  set_false_path -hold -from [get_ports $scan_enable]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports $scan_enable]
}

# ROUTING

# Markers in a report of the detailed router, one "violation type" line each.
proc drc_markers {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}
