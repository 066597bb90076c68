source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source [file dirname [info script]]/plan.tcl

# The level's placed logic, without spares. The stage writes the grade's
# 4_place, on which the clock tree stage builds the spare gates into the tree.
read_db $::env(LOGIC_DIR)/4_place.odb
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name in the libraries"
  }
  return $master
}

# LOGIC REGION
# The level's logic: every placed standard cell but diodes. In the top the
# partitions' west column and the channels between them are left out: the
# region starts at the partitions' east edge and its halo. The grid spans the
# region's core, so its lines do not follow the outermost cells.
set macros {}
set region_west [expr {[$core xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[info exists lane_pattern] && [regexp $lane_pattern [$inst getName]]} {
      set region_west [expr {max($region_west, [[$inst getBBox] xMax] / double($dbu) + $side_halo)}]
    }
  }
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $spare_diode || [$master getType] ne "CORE"} {
    continue
  }
  lassign [centre_um $inst] x y
  if {$x < $region_west} {
    continue
  }
  lappend logic [list $x $y $inst]
}
if {[llength $logic] == 0} {
  error "spares: no logic cell in the level"
}
set x0 $region_west
set x1 [expr {[$core xMax] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# A cluster stands at its square's centre, unless that lies under a macro or its
# halo or outside the core: it then stands at the square's logic cell nearest
# to the centre.
proc blocked {x y} {
  global macros dbu core side_halo
  if {$x * $dbu < [$core xMin] + 5 * $dbu || $x * $dbu > [$core xMax] - 5 * $dbu \
      || $y * $dbu < [$core yMin] + 5 * $dbu || $y * $dbu > [$core yMax] - 5 * $dbu} {
    return 1
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x * $dbu > [$box xMin] - $side_halo * $dbu && $x * $dbu < [$box xMax] + $side_halo * $dbu \
        && $y * $dbu > [$box yMin] - $side_halo * $dbu && $y * $dbu < [$box yMax] + $side_halo * $dbu} {
      return 1
    }
  }
  return 0
}

# GRID
set columns [expr {max(1, int(ceil(($x1 - $x0) / $spare_pitch)))}]
set rows [expr {max(1, int(ceil(($y1 - $y0) / $spare_pitch)))}]
set pitch_x [expr {($x1 - $x0) / $columns}]
set pitch_y [expr {($y1 - $y0) / $rows}]
array unset square_cells
foreach item $logic {
  lassign $item x y inst
  set i [expr {min($columns - 1, int(($x - $x0) / $pitch_x))}]
  set j [expr {min($rows - 1, int(($y - $y0) / $pitch_y))}]
  lappend square_cells($i,$j) $item
}
set holding [array size square_cells]
set rule [dict get $spare_squares $design]
if {$rule eq "logic"} {
  set squares [lsort -dictionary [array names square_cells]]
} else {
  set squares {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {![blocked [expr {$x0 + ($i + 0.5) * $pitch_x}] [expr {$y0 + ($j + 0.5) * $pitch_y}]]} {
        lappend squares $i,$j
        if {![info exists square_cells($i,$j)]} {
          set square_cells($i,$j) {}
        }
      }
    }
  }
  set squares [lsort -dictionary $squares]
}
set planned [dict get $spare_clusters $design]
puts [format "spares: region %.1f to %.1f um east, %.1f to %.1f um north; grid %d x %d at %.1f x %.1f um; %d squares hold logic, %d squares take a cluster (%s)" \
  $x0 $x1 $y0 $y1 $columns $rows $pitch_x $pitch_y $holding [llength $squares] $rule]
if {[llength $squares] != $planned} {
  error "spares: the grid gives [llength $squares] clusters, and the plan fixes $planned"
}

# CLOCKS
# Each clock of the level's chains has one root net before the tree: the net
# on the clock pins of its registers that no clock gate drives.
set clock_roots {}
array unset clock_of_inst
foreach {clock ports} $scan_chains {
  set counts {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set clock_of_inst([$inst getName]) $clock
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getMaster] eq [master_of $spare_gate]} {
      continue
    }
    dict incr counts [[$iterm getNet] getName]
  }
  if {[dict size $counts] == 0} {
    error "spares: clock $clock has no register outside a clock gate"
  }
  set root [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  dict set clock_roots $clock [$block findNet $root]
  puts "spares: clock $clock roots at net $root ([dict get $counts $root] registers)"
}

# A cluster takes the clock of most registers in its square, else the first
# clock of the chains.
proc square_clock {items} {
  global clock_of_inst scan_chains
  set counts {}
  foreach item $items {
    set name [[lindex $item 2] getName]
    if {[info exists clock_of_inst($name)]} {
      dict incr counts $clock_of_inst($name)
    }
  }
  if {[dict size $counts] == 0} {
    return [lindex $scan_chains 0]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# CLUSTERS
set all_tie_groups {}
set spares {}
set fixed_spares {}
set clusters {}
set number 0
foreach square $squares {
  lassign [split $square ,] i j
  set items $square_cells($square)
  set x [expr {$x0 + ($i + 0.5) * $pitch_x}]
  set y [expr {$y0 + ($j + 0.5) * $pitch_y}]
  if {[blocked $x $y]} {
    set best ""
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $item 0] [lindex $item 1]]
      }
    }
    lassign $best -> x y
  }
  set name [format "spare_c%02d" $number]
  set members {}
  set origin_x [expr {round($x * $dbu)}]
  set origin_y [expr {round($y * $dbu)}]
  set make [list]
  foreach {cell count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend make [string map {sg13g2_ ""} $cell]_$k $cell logic
    }
  }
  for {set k 0} {$k < $spare_diodes} {incr k} {
    lappend make diode_$k $spare_diode diode
  }
  lappend make flop $spare_flop flop gate $spare_gate gate
  array unset made
  foreach {suffix cell kind} $make {
    set inst [odb::dbInst_create $block [master_of $cell] ${name}_$suffix]
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus PLACED
    set made($suffix) $inst
    lappend members $inst
    if {$kind in {logic diode}} {
      lappend spares $inst
    } else {
      lappend fixed_spares $inst
    }
  }

  # Ties: logic inputs and the flop's D low, eight loads a tie at most; the
  # flop's reset and the gate's enable high. They are joined once the cluster
  # is legalised, each tie to the pins nearest to it.
  set low_pins {}
  foreach {suffix cell kind} $make {
    if {$kind ne "logic"} {
      continue
    }
    foreach iterm [$made($suffix) getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
  }
  lappend low_pins [$made(flop) findITerm D]
  set high_pins [list [$made(flop) findITerm RESET_B] [$made(gate) findITerm GATE]]
  foreach {pins cell level_name} [list $low_pins $spare_tie_low low $high_pins $spare_tie_high high] {
    set ties {}
    set count [expr {int(ceil([llength $pins] / double($spare_tie_loads)))}]
    for {set k 0} {$k < $count} {incr k} {
      set tie [odb::dbInst_create $block [master_of $cell] ${name}_[string map {sg13g2_ ""} $cell]_$k]
      $tie setLocation $origin_x $origin_y
      $tie setPlacementStatus PLACED
      lappend members $tie
      lappend spares $tie
      lappend ties $tie
    }
    lappend all_tie_groups [list $name $level_name $ties $pins]
  }

  set clock [square_clock $items]
  [$made(gate) findITerm CLK] connect [dict get $clock_roots $clock]
  set gclk [odb::dbNet_create $block ${name}_gclk]
  [$made(gate) findITerm GCLK] connect $gclk
  [$made(flop) findITerm CLK] connect $gclk
  set clock_of_inst([$made(flop) getName]) $clock
  dict set clusters $name [list x $x y $y clock $clock flop $made(flop) gate $made(gate) members $members]
  incr number
}

# LEGALISATION
# Only the spares move: every other cell is locked while they are legalised
# next to their cluster's point, and placed again after.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_c* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [concat $spares $fixed_spares] {
  $inst setPlacementStatus FIRM
}

# TIES
# Pins and ties are taken in order from west to east, so each tie serves the
# pins beside it.
proc by_x {iterms} {
  set keyed {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lappend keyed [list {*}[centre_um $inst] $iterm]
  }
  return [lmap item [lsort -real -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}
foreach group $all_tie_groups {
  lassign $group name level_name ties pins
  set ordered_ties [lmap item [lsort -real -index 0 [lmap tie $ties { list {*}[centre_um $tie] $tie }]] { lindex $item 2 }]
  set ordered_pins [by_x $pins]
  set k 0
  foreach tie $ordered_ties {
    set net [odb::dbNet_create $block ${name}_${level_name}_$k]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $ordered_pins [expr {$k * $spare_tie_loads}] [expr {($k + 1) * $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    incr k
  }
}

# SCAN ENABLE
# The flop's and the gate's test enables join the scan enable of a nearby flop
# whose net has room for two more loads under the fanout limit.
set scan_flops {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$sce getNet] ne "NULL" && ![string match spare_c* [$inst getName]] \
      && [[$inst getMaster] getName] ne $spare_gate} {
    lappend scan_flops [list {*}[centre_um $inst] $inst]
  }
}
proc nearest {x y candidates accept} {
  set best ""
  set best_distance 0
  foreach item $candidates {
    lassign $item cx cy inst
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[{*}$accept $inst]} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
proc enable_room {inst} {
  set loads 0
  foreach iterm [[[$inst findITerm SCE] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads <= $::spare_tie_loads - 2}]
}
dict for {name cluster} $clusters {
  set flop [dict get $cluster flop]
  set gate [dict get $cluster gate]
  lassign [centre_um $flop] x y
  set neighbour [nearest $x $y $scan_flops enable_room]
  if {$neighbour eq ""} {
    error "spares: no scan enable net with room near $name"
  }
  set enable [[$neighbour findITerm SCE] getNet]
  [$flop findITerm SCE] connect $enable
  [$gate findITerm SCE] connect $enable
}

# CHAINS
# Each spare flop joins a chain of its clock after the nearest flop of that
# clock whose output feeds the next flop's scan input or a scan output.
proc chain_next {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}
proc chained_in {clock} {
  return [list apply {{clock inst} {
    global clock_of_inst
    set name [$inst getName]
    return [expr {[info exists clock_of_inst($name)] && $clock_of_inst($name) eq $clock && [chain_next $inst] ne ""}]
  }} $clock]
}
set chain_flops {}
foreach item $scan_flops {
  if {[[lindex $item 2] findITerm Q] ne "NULL"} {
    lappend chain_flops $item
  }
}
dict for {name cluster} $clusters {
  set flop [dict get $cluster flop]
  set clock [dict get $cluster clock]
  lassign [centre_um $flop] x y
  set previous [nearest $x $y $chain_flops [chained_in $clock]]
  if {$previous eq ""} {
    error "spares: no chain of $clock near $name"
  }
  set link [chain_next $previous]
  set old [$link getNet]
  set q [odb::dbNet_create $block ${name}_q]
  [$flop findITerm Q] connect $q
  $link disconnect
  $link connect $q
  [$flop findITerm SCD] connect $old
  puts "spares: $name flop joins the $clock chain after [$previous getName]"
}

# The chains as they now run, in the stitching step's words, which the scan
# shift test reads.
# From a net, the next scan input or scan output, through buffers, inverters
# and delay cells only, which repair may have put into a link.
proc chain_step {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [chain_step [$out getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
proc chain_walk {net} {
  set flops {}
  while {[llength $flops] < 100000} {
    set step [chain_step $net 10]
    if {$step eq ""} {
      return [list $flops ""]
    }
    lassign $step kind object
    if {$kind eq "port"} {
      return [list $flops [$object getName]]
    }
    lappend flops $object
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list $flops ""]
    }
  }
  return [list $flops ""]
}
foreach {clock ports} $scan_chains {
  foreach index $ports {
    lassign [chain_walk [[$block findBTerm "scan_in\[$index\]"] getNet]] flops end
    if {$end ne "scan_out\[$index\]"} {
      set last [expr {[llength $flops] ? "[[lindex $flops end] getName]" : "scan_in\[$index\]"}]
      error "spares: chain $index ends after [llength $flops] flops at $last, not at scan_out\[$index\]"
    }
    puts [format "scan: chain %d (%s) %d flops, from %s to %s" $index $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
}

# KEPT CELLS
# The logic spares, diodes and ties are dont_touch. The flops and gates are
# not, since the tree builder must reach them; they are fixed in place.
foreach inst $spares {
  $inst setDoNotTouch 1
}

# REPORT
check_placement
set channel [open $results/reports/spares.txt w]
puts $channel "level $design"
puts $channel [format "grid %d x %d at %.1f x %.1f um over %.1f to %.1f um east and %.1f to %.1f um north" \
  $columns $rows $pitch_x $pitch_y $x0 $x1 $y0 $y1]
puts $channel "clusters [dict size $clusters]"
dict for {name cluster} $clusters {
  lassign [centre_um [dict get $cluster flop]] x y
  puts $channel [format "%s %.1f %.1f %s %d" $name [dict get $cluster x] [dict get $cluster y] \
    [dict get $cluster clock] [llength [dict get $cluster members]]]
}
close $channel
puts [format "spares: %d clusters, %d cells (%d logic, diodes and ties; %d flops and gates)" \
  [dict size $clusters] [expr {[llength $spares] + [llength $fixed_spares]}] [llength $spares] [llength $fixed_spares]]

estimate_parasitics -placement
save_stage 4_place
write_verilog $results/4_place.v
report_stage 4_place
