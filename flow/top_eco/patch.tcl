source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl
source $::env(FLOW_DIR)/top_eco/delta_ports.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [llength [standard_cells]]

# CHANGED STAGES
# Worst setup at slow and hold at fast into the three changed stages, and into
# their changed registers alone, on extracted wires before and after the change.
set stage_groups {
  product product_*_low scaled scaled_*_quarters weighted weighted_*_low
}

proc stage_slacks {} {
  global stage_groups
  set found {}
  foreach group $stage_groups {
    set pins [get_pins -quiet u_pixel_path.${group}*/D]
    if {[llength $pins] == 0} {
      lappend found $group - -
      continue
    }
    lappend found $group [lindex [worst_path max input $pins slow] 0] [lindex [worst_path min input $pins fast] 0]
  }
  return $found
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set before [stage_slacks]

proc new_cell {master name} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "patch: cannot create $name ($master)"
  }
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "patch: cannot create net $name"
  }
  return $net
}

proc find_register {register bit} {
  global block
  set flop [$block findInst [register_name $register $bit]]
  if {$flop eq "NULL"} {
    error "patch: no register $register\[$bit\] in the start database"
  }
  return $flop
}

# The scan flop that follows a flop in its chain, where its scan input hangs
# on the flop's output net itself.
proc chain_successor {flop} {
  set found {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# The driver of a net and the net behind it, through buffers, towards the
# chain's scan input.
proc chain_predecessor {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return [list flop $inst [[$inst findITerm SCD] getNet]]
    }
    foreach input {A D} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        return [list through $inst [$pin getNet]]
      }
    }
    return [list other $inst]
  }
  error "patch: net [$net getName] has no driver"
}

# Counts a chain's flops from its scan output back to its scan input.
proc chain_report {index} {
  global block
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set count 0
  set last ""
  while {1} {
    set step [chain_predecessor $net]
    switch [lindex $step 0] {
      port {
        return [list $count $first $last]
      }
      flop {
        incr count
        set first [[lindex $step 1] getName]
        if {$last eq ""} {
          set last $first
        }
        set net [lindex $step 2]
      }
      through {
        set net [lindex $step 2]
      }
      other {
        error "patch: chain $index passes [[lindex $step 1] getName], which is no flop or buffer"
      }
    }
  }
}

proc chain_of {flop} {
  global block
  for {set index 0} {$index < 20} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    while {1} {
      set step [chain_predecessor $net]
      if {[lindex $step 0] in {port other}} {
        break
      }
      if {[lindex $step 0] eq "flop" && [lindex $step 1] eq $flop} {
        return $index
      }
      set net [lindex $step 2]
    }
  }
  error "patch: [$flop getName] is on no scan chain"
}

# ADDED LOGIC
# The synthesized delta: one statement a cell, its pins joined by name.
proc read_delta {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {//[^\n]*} $text "" text
  set cells {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^(sg13g2_\w+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
      if {[regexp {^(assign|sg13g2_)} $statement]} {
        error "patch: cannot read '$statement' in $file"
      }
      continue
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      if {[regexp {'b} $net]} {
        error "patch: constant $net on $name/$pin in $file"
      }
      lappend pins $pin $net
    }
    lappend cells [list $master $name $pins]
  }
  return $cells
}

set delta [read_delta $::env(DELTA_NETLIST)]

# The router follows the edits from here, so that only the changed nets lose
# their wires and the rest keep theirs.
remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set touched {}

# QUARTER REGISTERS
# Bits 13:12 of each scaled sum get a register of their own beside a
# whole-count register of the same path, the lowest bits whose scan successor
# hangs on their output net without a buffer. The new register follows that
# register in its scan chain. Its reset pin gets a tie cell of its own, and
# its scan enable comes from the nearest scan-enable net with room for one
# more load, since most of those near by drive the limit too.
#
# Every leaf of the gated path clock already drives 8 registers, the limit,
# so each path's two new registers get a leaf buffer of their own, of the
# neighbour's leaf buffer's size and on the same branch net.
set max_fanout 8

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "patch: net [$net getName] has no driver"
}

# The scan-enable net with room for one more load whose register is nearest.
proc nearest_enable {flop} {
  global block max_fanout
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance && [net_loads [$pin getNet]] < $max_fanout} {
      set best [$pin getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no scan-enable net has room for [$flop getName]"
  }
  return $best
}

set lengthened {}
set new_flops {}
set clock_buffers {}
set ties {}
foreach path {a b} {
  set neighbours {}
  for {set bit 0} {$bit < 19 && [llength $neighbours] < 4} {incr bit} {
    set flop [find_register scaled_$path $bit]
    set successor [chain_successor $flop]
    if {[llength $successor] == 1} {
      lappend neighbours $flop $successor
    }
  }
  if {[llength $neighbours] < 4} {
    error "patch: fewer than two registers scaled_$path have a direct scan successor"
  }

  set label round_quarters_$path
  set leaf_driver [net_driver [[[lindex $neighbours 0] findITerm CLK] getNet]]
  set branch [[$leaf_driver findITerm A] getNet]
  set clock_buffer [new_cell [[$leaf_driver getMaster] getName] clkbuf_leaf_quarters_$path]
  set leaf [new_net clknet_leaf_quarters_$path]
  [$clock_buffer findITerm A] connect $branch
  [$clock_buffer findITerm X] connect $leaf
  lappend touched $branch
  lappend clock_buffers $clock_buffer
  puts "patch: [$clock_buffer getName] on [$branch getName], beside [$leaf_driver getName]"

  set centre_x 0
  set centre_y 0
  foreach bit {0 1} {neighbour successor} $neighbours {
    set chain [chain_of $neighbour]
    set name [register_escaped_name scaled_${path}_quarters $bit]
    set flop [new_cell [[$neighbour getMaster] getName] $name]
    [$flop findITerm CLK] connect $leaf
    set tie [new_cell sg13g2_tiehi ${label}_tie_$bit]
    set tie_net [new_net ${label}_reset_$bit]
    [$tie findITerm L_HI] connect $tie_net
    [$flop findITerm RESET_B] connect $tie_net
    lappend ties $tie
    set enable [nearest_enable $neighbour]
    [$flop findITerm SCE] connect $enable
    lappend touched $enable
    set output [new_net "u_pixel_path.scaled_${path}_quarters\\\[$bit\\\]"]
    [$flop findITerm Q] connect $output
    set neighbour_output [[$neighbour findITerm Q] getNet]
    [$flop findITerm SCD] connect $neighbour_output
    lappend touched $neighbour_output
    set scan_input [$successor findITerm SCD]
    $scan_input disconnect
    $scan_input connect $output
    lassign [$neighbour getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set centre_x [expr {$centre_x + $x / 2}]
    set centre_y [expr {$centre_y + $y / 2}]
    lappend new_flops $flop
    dict incr lengthened $chain
    puts "patch: $name after [$neighbour getName] and before [$successor getName] on scan chain $chain"
  }
  $clock_buffer setLocation $centre_x $centre_y
  $clock_buffer setPlacementStatus PLACED
}
set added [concat $new_flops $clock_buffers $ties]

# PORT NETS
# An old port is the register's next-state net as release 1.0 built it, a new
# port a new net into the register's D pin, and a q port the register's output.
set port_net [dict create]
foreach {port spec} $delta_ports {
  lassign $spec register first last offset side
  for {set bit $first} {$bit <= $last} {incr bit} {
    set flop [find_register $register [expr {$bit + $offset}]]
    switch $side {
      old {
        set net [[$flop findITerm D] getNet]
      }
      q {
        set net [[$flop findITerm Q] getNet]
      }
      new {
        continue
      }
    }
    dict set port_net "$port\[$bit\]" $net
    lappend touched $net
  }
}
foreach {port spec} $delta_ports {
  lassign $spec register first last offset side
  if {$side ne "new"} {
    continue
  }
  for {set bit $first} {$bit <= $last} {incr bit} {
    set flop [find_register $register [expr {$bit + $offset}]]
    set net [new_net "round_${port}_$bit"]
    set data_pin [$flop findITerm D]
    if {[$data_pin getNet] ne "NULL"} {
      $data_pin disconnect
    }
    $data_pin connect $net
    dict set port_net "$port\[$bit\]" $net
  }
}

# CELLS
foreach cell $delta {
  lassign $cell master name pins
  set gate [new_cell $master "round_[string trim $name _]"]
  foreach {pin net_name} $pins {
    if {![dict exists $port_net $net_name]} {
      if {[regexp {\[} $net_name]} {
        error "patch: $net_name of $name is no port of the added logic"
      }
      dict set port_net $net_name [new_net "round_net_[string trim $net_name _]"]
    }
    [$gate findITerm $pin] connect [dict get $port_net $net_name]
  }
  lappend added $gate
}
set is_new [dict create]
foreach gate $added {
  dict set is_new $gate 1
}

# FANOUT
# Synthesis counts on a buffer at each input of the delta. Where the delta's
# loads take a register's output or old next-state net over the fanout limit,
# they move behind a buffer of their own. Where the buffer would still leave the
# net over the limit, the scan input on the net moves behind it too, since only
# the shift mode times that path.
set buffers 0
foreach {port spec} $delta_ports {
  lassign $spec register first last offset side
  if {$side eq "new"} {
    continue
  }
  for {set bit $first} {$bit <= $last} {incr bit} {
    set net [dict get $port_net "$port\[$bit\]"]
    set loads [net_loads $net]
    set moving {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $is_new [$iterm getInst]]} {
        lappend moving $iterm
      }
    }
    if {$loads <= $max_fanout} {
      continue
    }
    if {$loads - [llength $moving] + 1 > $max_fanout} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
          lappend moving $iterm
        }
      }
    }
    if {[llength $moving] > $max_fanout || [llength $moving] == 0 || $loads - [llength $moving] + 1 > $max_fanout} {
      error "patch: $port\[$bit\] has $loads loads, [llength $moving] of them behind a new buffer"
    }
    set buffer [new_cell sg13g2_buf_2 "round_buffer_${port}_$bit"]
    set buffered [new_net "round_${port}_${bit}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $buffered
    }
    lappend added $buffer
    dict set is_new $buffer 1
    incr buffers
  }
}
puts "patch: $buffers buffers in front of the delta's loads on nets over the fanout limit"

set touched [lsort -unique $touched]
set new_gates [lrange $added [expr {[llength $new_flops] + [llength $clock_buffers] + [llength $ties]}] end]
puts "patch: [llength $new_gates] cells of the added logic with its buffers, [llength $new_flops] registers with [llength $ties] ties and [llength $clock_buffers] leaf buffers on [llength $touched] existing nets"

# PLACEMENT
# Each new cell starts at the mean of the cells that it shares nets with, found
# by a few rounds of averaging from the fixed cells, and is then legalised
# into the space that the fill cells gave up. Every other cell is locked
# meanwhile, so none moves.
proc inst_point {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
set start_x 0.0
set start_y 0.0
foreach flop $new_flops {
  lassign [inst_point $flop] x y
  set start_x [expr {$start_x + $x / 4.0}]
  set start_y [expr {$start_y + $y / 4.0}]
}
foreach gate $new_gates {
  $gate setLocation [expr {int($start_x)}] [expr {int($start_y)}]
}
for {set round 0} {$round < 30} {incr round} {
  foreach gate $new_gates {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $gate} {
          continue
        }
        lassign [inst_point $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $gate setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    }
  }
}
foreach gate $new_gates {
  $gate setPlacementStatus PLACED
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
set wanted [dict create]
foreach gate $added {
  dict set wanted $gate [inst_point $gate]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0.0
set moved_sum 0.0
foreach gate $added {
  lassign [dict get $wanted $gate] x y
  lassign [inst_point $gate] gate_x gate_y
  set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}]
  set moved [expr {max($moved, $distance)}]
  set moved_sum [expr {$moved_sum + $distance}]
}
puts [format "patch: legalisation moved the new cells %.1f um on average, %.1f um at most" \
  [expr {$moved_sum / [llength $added]}] $moved]

# ROUTING

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/reports/6_patch_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_route -output_drc $results/reports/6_patch_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
set markers [drc_markers $results/reports/6_patch_drc.rpt]
set antennas [check_antennas -report_file $results/reports/6_patch_antennas.rpt]
save_stage 6_patch

# SCAN CHAINS
# Each chain that gained a register, counted again from its scan output, in
# the form that the stitching step of release 1.0 wrote.
foreach chain [lsort -integer [dict keys $lengthened]] {
  lassign [chain_report $chain] count first last
  set clock [get_name [lindex [get_property [get_pins "[string map {[ \\[ ] \\]} $first]/CLK"] clocks] 0]]
  puts [format "scan: chain %d (%s) %d flops, from %s to %s, %d added by the ECO" \
    $chain $clock $count $first $last [dict get $lengthened $chain]]
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage 6_patch
report_hold 6_patch
set after [stage_slacks]
set channel [open $results/reports/6_patch.rpt a]
puts $channel "cells added [llength $added] ([llength $new_gates] logic, [llength $new_flops] registers, [llength $ties] ties, [llength $clock_buffers] leaf buffers), standard cells [llength [standard_cells]] against $start_cells"
puts $channel [format "%-18s %16s %16s" "registers" "slow setup" "fast hold"]
proc slack_cell {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}
foreach {group setup hold} $before {group_after setup_after hold_after} $after {
  puts $channel [format "%-18s %7s -> %6s %7s -> %6s" $group [slack_cell $setup] [slack_cell $setup_after] \
    [slack_cell $hold] [slack_cell $hold_after]]
}
puts $channel "router markers $markers, antenna violations $antennas"
close $channel
