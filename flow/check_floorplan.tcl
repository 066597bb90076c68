set level $::env(LEVEL)
source $::env(SETTINGS)
# The form's listed misses, where PENDING_KEY names its rows in signoff/pending (checks/misses.tcl).
source [file join [file dirname [info script]] .. checks misses.tcl]
misses_load $level

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_name.lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "ok   $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_list {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# An item that a listed miss may name: ok, FAIL, or MISS at its listed figure.
proc judge {item value limit ok message} {
  global failures
  lassign [misses_judge $item $value $limit $ok] verdict note
  switch $verdict {
    pass {
      puts "ok   $message"
    }
    miss {
      puts "MISS $message, $note"
    }
    default {
      puts "FAIL $message[expr {$note eq "" ? "" : ", $note"}]"
      incr failures
    }
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

lassign [box_list [$block getDieArea]] die_left die_bottom die_right die_top
# Rows are cut around the macros, so the core is what rows and macros cover together.
lassign [box_list [$block getDieArea]] core_right core_top core_left core_bottom
foreach item [concat [$block getRows] [$block getInsts]] {
  if {[string match *Inst* [$item getTypeName]] && ![[$item getMaster] isBlock]} {
    continue
  }
  lassign [box_list [$item getBBox]] left bottom right top
  set core_left [expr {min($core_left, $left)}]
  set core_bottom [expr {min($core_bottom, $bottom)}]
  set core_right [expr {max($core_right, $right)}]
  set core_top [expr {max($core_top, $top)}]
}
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# SETTINGS

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
lassign $signal_layers lowest highest
report [expr {[lsearch $layer_order $lowest] >= 0 && $highest eq "Metal5"}] \
  "signal layers $lowest to $highest lie within Metal1 to Metal5 and reach Metal5"
set wanted_supply [dict get {lane TopMetal1 top TopMetal2} $level]
report [expr {$supply_layer eq $wanted_supply}] "supply pins on $supply_layer (wanted $wanted_supply)"
report [expr {$pin_side_halo >= 40.0}] "keep-out on the macros' pin side set to $pin_side_halo um (at least 40)"
set chain_count 0
foreach {clock ports} $scan_chains {
  incr chain_count [llength $ports]
}
report [expr {$chain_count == 4}] "$chain_count scan chains set (wanted 4)"
if {$level eq "lane"} {
  report [near $utilisation 0.52 0.02] "utilisation set to $utilisation (wanted 0.52 +- 0.02)"
  report [near $aspect_ratio 1.6 0.05] "aspect ratio set to $aspect_ratio (wanted 1.6 +- 0.05)"
} else {
  report [expr {$lane_channel <= 30.0}] "channel between partitions set to $lane_channel um (at most 30)"
  report [expr {$west_column <= 30.0}] "partitions set $west_column um from the west edge (at most 30)"
}

# UTILISATION AND SHAPE

# Utilisation counts the synthesized cells, as the floorplan saw them, and the macros.
if {$level eq "lane"} {
  set cell_area 0.0
  set source [open $::env(FLOORPLAN_DEF)]
  set inside 0
  while {[gets $source line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  close $source
  set measured [expr {$cell_area / ($core_width * $core_height)}]
  set tolerance 0.02
  if {[info exists ::env(UTILISATION_TOLERANCE)] && $::env(UTILISATION_TOLERANCE) ne ""} {
    set tolerance $::env(UTILISATION_TOLERANCE)
  }
  set figure [format %.2f [expr {100 * $measured}]]
  judge utilisation_lane $figure [format 52+-%g [expr {100 * $tolerance}]] [near $measured 0.52 $tolerance] \
    [format "utilisation_lane: utilisation at floorplan %s%% (wanted 52 +- %g)" $figure [expr {100 * $tolerance}]]
  set shape [expr {$core_width / $core_height}]
  report [near $shape 1.6 0.05] [format "core %.1f x %.1f um, aspect %.3f east-west (wanted 1.6 +- 0.05)" \
    $core_width $core_height $shape]
}

# SPARE CELLS
# The utilisation above counts the logic alone. Spare clusters, where the
# placement has them, are reported on top of it and not judged.
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr spare_count
  }
}
if {$spare_count > 0} {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$level eq "lane"} {
    puts [format "info utilisation at floorplan with %d spare cells %.2f%% (logic %.2f%%, spares %.0f um2)" \
      $spare_count [expr {100 * ($cell_area + $spare_area) / ($core_width * $core_height)}] [expr {100 * $measured}] $spare_area]
  } else {
    puts [format "info %d spare cells, %.0f um2, %.2f%% of the core" $spare_count $spare_area [expr {100 * $spare_area / $core_area}]]
  }
}

# MACROS

# The side on which a macro's signal pins lie, read from where they are placed.
proc pin_side {inst} {
  lassign [box_list [$inst getBBox]] left bottom right top
  set count 0
  set x 0.0
  set y 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_list [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
    set x [expr {$x + ($pin_left + $pin_right) / 2}]
    set y [expr {$y + ($pin_bottom + $pin_top) / 2}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list [expr {$y - $bottom}] south [expr {$top - $y}] north \
    [expr {$x - $left}] west [expr {$right - $x}] east]
  set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return $nearest
}

# The band of the given depth in front of a macro's pin side.
proc pin_band {inst side depth} {
  lassign [box_list [$inst getBBox]] left bottom right top
  switch $side {
    north { return [list $left $top $right [expr {$top + $depth}]] }
    south { return [list $left [expr {$bottom - $depth}] $right $bottom] }
    west { return [list [expr {$left - $depth}] $bottom $left $top] }
    east { return [list $right $bottom [expr {$right + $depth}] $top] }
  }
}

proc overlaps {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right - 0.01 && $b_left < $a_right - 0.01 \
    && $a_bottom < $b_top - 0.01 && $b_bottom < $a_top - 0.01}]
}

proc contains {outer inner} {
  lassign $outer o_left o_bottom o_right o_top
  lassign $inner i_left i_bottom i_right i_top
  return [expr {$o_left <= $i_left + 0.01 && $o_bottom <= $i_bottom + 0.01 \
    && $o_right >= $i_right - 0.01 && $o_top >= $i_top - 0.01}]
}

# A keep-out holds when a placement blockage or the absence of rows covers
# the band, and no cell stands in it.
proc check_keep_out {inst side} {
  global block core_left core_bottom core_right core_top pin_side_halo
  lassign [pin_band $inst $side $pin_side_halo] left bottom right top
  set band [list [expr {max($left, $core_left)}] [expr {max($bottom, $core_bottom)}] \
    [expr {min($right, $core_right)}] [expr {min($top, $core_top)}]]
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [contains [box_list [$blockage getBBox]] $band]} {
      set blocked 1
    }
  }
  set rows_free 1
  foreach row [$block getRows] {
    if {[overlaps [box_list [$row getBBox]] $band]} {
      set rows_free 0
    }
  }
  set intruders 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [overlaps [box_list [$cell getBBox]] $band]} {
      incr intruders
    }
  }
  report [expr {($blocked || $rows_free) && $intruders == 0}] \
    "[$inst getName]: keep-out of $pin_side_halo um on its $side (pin) side, $intruders cells inside"
}

proc check_macro {inst orientation side} {
  set name [$inst getName]
  report [expr {[$inst getOrient] eq $orientation}] "$name: orientation [$inst getOrient] (wanted $orientation)"
  set measured [pin_side $inst]
  report [expr {$measured eq $side}] "$name: pins face $measured (wanted $side)"
  check_keep_out $inst $measured
}

proc find_inst {pattern master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp -nocase $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  report [expr {[llength $found] == 1}] "[llength $found] instance of $master_name matching '$pattern'"
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

set fifo_top $core_bottom
if {$level eq "lane"} {
  set fifo [find_inst $fifo_pattern $sram_name]
  set bank0 [find_inst $bank0_pattern $sram_name]
  set bank1 [find_inst $bank1_pattern $sram_name]
  if {$fifo ne "" && $bank0 ne "" && $bank1 ne ""} {
    check_macro $fifo MX north
    check_macro $bank0 R0 south
    check_macro $bank1 MX north
    lassign [box_list [$fifo getBBox]] left bottom right top
    report [expr {[near $left $core_left 1.0] && [near $bottom $core_bottom 1.0]}] "FIFO at the west end of the south edge"
    set fifo_top $top
    lassign [box_list [$bank1 getBBox]] left bottom right top
    report [expr {[near $right $core_right 1.0] && [near $bottom $core_bottom 1.0]}] "bank 1 at the east end of the south edge"
    lassign [box_list [$bank0 getBBox]] left bottom right top
    report [expr {[near $right $core_right 1.0] && [near $top $core_top 1.0]}] "bank 0 at the east end of the north edge"
  }
} else {
  set deadtime [find_inst $deadtime_pattern $sram_name]
  set weight [find_inst $weight_pattern $sram_name]
  if {$deadtime ne "" && $weight ne ""} {
    foreach table [list $deadtime $weight] {
      check_macro $table R270 west
      lassign [box_list [$table getBBox]] left bottom right top
      report [near $right $core_right 1.0] "[$table getName] against the east edge"
    }
  }

  # Partitions stacked north to south against the west edge, lane 0 north.
  set lanes {}
  foreach inst [$block getInsts] {
    if {[regexp $lane_pattern [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
      lappend lanes [list $index $inst]
    }
  }
  report [expr {[llength $lanes] == 4}] "[llength $lanes] lane partitions"
  set previous_bottom {}
  foreach item [lsort -integer -index 0 $lanes] {
    lassign $item index inst
    lassign [box_list [$inst getBBox]] left bottom right top
    report [expr {$left - $die_left <= $west_column + 1.0}] \
      [format "[$inst getName] %.1f um from the west edge (set %.1f)" [expr {$left - $die_left}] $west_column]
    if {$previous_bottom ne ""} {
      set channel [expr {$previous_bottom - $top}]
      report [expr {$channel >= 0 && $channel <= 30.0}] \
        [format "[$inst getName] %.1f um below the partition to its north (at most 30)" $channel]
    }
    set previous_bottom $bottom
  }
}

# PINS

# A buffer or inverter is passed through: one signal input and one output.
proc pass_through {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } else {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

# The cell pins and ports that a net reaches, seen through buffers and inverters.
proc net_loads {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set through [pass_through [$iterm getInst]]
      if {[llength $through] == 2} {
        lappend queue [[lindex $through 1] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return [list $loads $ports]
}

# The net that drives a pin, seen back through buffers and inverters.
proc source_net {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set through [pass_through [$driver getInst]]
    if {[llength $through] != 2} {
      return $net
    }
    set net [[lindex $through 0] getNet]
  }
  return $net
}


proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes [box_list [$bpin getBBox]]
  }
  return [lindex $boxes 0]
}

proc pin_edge {bterm} {
  global die_left die_bottom die_right die_top
  lassign [pin_box $bterm] left bottom right top
  if {[near $left $die_left 0.5]} {
    return west
  } elseif {[near $right $die_right 0.5]} {
    return east
  } elseif {[near $top $die_top 0.5]} {
    return north
  } elseif {[near $bottom $die_bottom 0.5]} {
    return south
  }
  return inside
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [pin_edge $bterm]
  lassign [pin_box $bterm] left bottom right top
  set y [expr {($bottom + $top) / 2}]
  if {[string match west_* $name]} {
    set ok [expr {$edge eq "west"}]
    if {$ok && $level eq "lane"} {
      set ok [expr {$y > $fifo_top}]
    }
    if {$ok && $level eq "top"} {
      # level with the lane pin that it meets, through a port buffer
      set ok 0
      set net [$bterm getNet]
      lassign [net_loads $net] iterms
      foreach iterm [$net getITerms] {
        lappend iterms {*}[[source_net $iterm] getITerms]
      }
      foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lassign [box_list [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
          set ok [near $y [expr {($pin_bottom + $pin_top) / 2}] 2.0]
        }
      }
    }
  } elseif {$level eq "top" && [string match ahb_* $name]} {
    set ok [expr {$edge eq "north"}]
  } else {
    set ok [expr {$edge eq "east"}]
  }
  if {!$ok} {
    lappend misplaced "$name ($edge)"
  }
}
report [expr {[llength $misplaced] == 0}] "pin sides: [llength $misplaced] misplaced [lrange $misplaced 0 4]"

set clock [$block findBTerm clk_core]
lassign [pin_box $clock] left bottom right top
set middle [expr {($die_bottom + $die_top) / 2}]
report [expr {[pin_edge $clock] eq "east" && [near [expr {($bottom + $top) / 2}] $middle [expr {0.02 * ($die_top - $die_bottom)}]]}] \
  [format "clk_core on the east edge at %.1f um, mid-height %.1f um" [expr {($bottom + $top) / 2}] $middle]

# SUPPLY

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    report 0 "supply net $net_name present"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set top_index -1
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set top_index [expr {max($top_index, [lsearch $layer_order [[$wire getTechLayer] getName]])}]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  report [expr {$pin_layers eq [list $wanted_supply] && [lindex $layer_order $top_index] eq $wanted_supply}] \
    "$net_name: pins on $pin_layers, grid up to [lindex $layer_order $top_index] (wanted $wanted_supply)"
}

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > [lsearch $layer_order Metal5]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report [expr {[llength $high_pins] == 0}] "signal pins on Metal5 or below: [llength $high_pins] above"

# SCAN CHAINS

set scan_masters [dict values $scan_map]

# The port at the root of a register's clock, through buffers, gates and muxes.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set iterm {}
    foreach pin {CLK A0 A} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return [$driver getName]
    }
  }
  return none
}

set enable_net [[$block findBTerm $scan_enable] getNet]
set stitched 0
foreach {clock ports} $scan_chains {
  foreach index $ports {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out "scan_out\[$index\]"
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      report 0 "chain $index: port scan_in\[$index\] present"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set roots {}
    set bad_enable 0
    set ended 0
    set last {}
    while {$length <= [llength [$block getInsts]]} {
      set next {}
      lassign [net_loads $net] loads ports
      set ended [expr {[lsearch -exact $ports $scan_out] >= 0}]
      foreach load $loads {
        if {[[$load getMTerm] getName] eq "SCD"} {
          lappend next [$load getInst]
        }
      }
      if {$ended || [llength $next] != 1} {
        break
      }
      set last [lindex $next 0]
      incr length
      dict set roots [clock_root $last] 1
      if {[source_net [$last findITerm SCE]] ne $enable_net} {
        incr bad_enable
      }
      set net [[$last findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    incr stitched $length
    report [expr {$ended && $length > 0}] "chain $index: $length flops from scan_in\[$index\] to $scan_out"
    report [expr {[dict size $roots] <= 1}] "chain $index: clocked from [dict keys $roots] alone"
    report [expr {$bad_enable == 0}] "chain $index: scan enable on every flop ($bad_enable missing)"
    if {$last ne ""} {
      report [expr {![regexp $synchroniser_first_stage [$last getName]]}] \
        "chain $index: ends on [$last getName], no synchroniser's first stage"
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    incr scan_flops
  }
}
report [expr {$scan_flops > 0 && $stitched == $scan_flops}] "$stitched of $scan_flops scan flops in the chains"

# The partitions' chains run between the top's ports and theirs, straight or
# through one port buffer. Diodes on the way are passed over.
proc signal_iterms {net output} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == $output && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend found $iterm
    }
  }
  return $found
}

proc port_buffer {inst} {
  return [expr {[llength [pass_through $inst]] == 2 && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc scan_wired {port iterm direction} {
  set net [$port getNet]
  set pin_net [$iterm getNet]
  if {$net eq "NULL" || $pin_net eq "NULL"} {
    return 0
  }
  if {$net eq $pin_net} {
    return 1
  }
  if {$direction eq "scan_in"} {
    set loads [signal_iterms $net 0]
    if {[llength $loads] != 1} {
      return 0
    }
    set buffer [[lindex $loads 0] getInst]
    return [expr {[port_buffer $buffer] && [[lindex [pass_through $buffer] 1] getNet] eq $pin_net \
      && [llength [signal_iterms $pin_net 0]] == 1}]
  }
  set drivers [signal_iterms $net 1]
  if {[llength $drivers] != 1 || [llength [signal_iterms $net 0]] != 0} {
    return 0
  }
  set buffer [[lindex $drivers 0] getInst]
  return [expr {[port_buffer $buffer] && [[lindex [pass_through $buffer] 0] getNet] eq $pin_net \
    && [llength [signal_iterms $pin_net 0]] == 1}]
}

if {$level eq "top"} {
  set unwired 0
  foreach item $lanes {
    lassign $item lane inst
    foreach direction {scan_in scan_out} {
      for {set bit 0} {$bit < 4} {incr bit} {
        set port [$block findBTerm "$direction\[[expr {4 * $lane + $bit}]\]"]
        set iterm [$inst findITerm "$direction\[$bit\]"]
        if {$port eq "NULL" || $iterm eq "NULL" || ![scan_wired $port $iterm $direction]} {
          incr unwired
        }
      }
    }
  }
  report [expr {$unwired == 0}] "partition scan ports wired to the top's, straight or through one buffer: $unwired not"
}

foreach message [misses_close] {
  puts "FAIL listed misses: $message"
  incr failures
}
if {$failures > 0} {
  puts "floorplan check: FAIL ($failures)"
  exit 1
}
if {$misses_count > 0} {
  set counted [expr {$misses_count == 1 ? "1 listed miss" : "$misses_count listed misses"}]
  puts "floorplan check: $counted on the MISS lines above, nothing else failed"
  exit 0
}
puts "floorplan check: PASS"
