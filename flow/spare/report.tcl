set lines {}
set failures {}

proc say {text} {
  lappend ::lines $text
}

proc fail {reason} {
  lappend ::failures $reason
}

# The report is written at the end, with every reason found, or at the first
# input that cannot be read.
proc finish {} {
  global lines failures
  lappend lines ""
  foreach reason $failures {
    lappend lines "FAIL $reason"
  }
  lappend lines [expr {[llength $failures] ? "SPARES FAIL" : "SPARES PASS"}]
  set channel [open $::env(SPARE_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
}

proc stop {reason} {
  fail $reason
  finish
}

# INPUTS
if {![info exists ::env(SPARE_REPORT)]} {
  puts "SPARES FAIL: SPARE_REPORT is not set"
  exit 1
}
foreach variable {SPARE_LEVEL SPARE_DB SPARE_PLAN SPARE_LIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
set level $::env(SPARE_LEVEL)
set settings [file join [file dirname [file normalize [info script]]] .. $level settings.tcl]
foreach path [list $settings $::env(SPARE_PLAN) $::env(SPARE_LIST) $::env(SPARE_DB)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
source $settings
source $::env(SPARE_PLAN)
foreach variable {spare_mix spare_diode spare_diodes spare_flop spare_gate spare_tie_low spare_tie_high \
    spare_tie_loads spare_clusters} {
  if {![info exists $variable]} {
    stop "the plan sets no $variable"
  }
}

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {![dict exists $spare_clusters $design]} {
  stop "the plan fixes no cluster count for $design"
}
set planned_clusters [dict get $spare_clusters $design]
say "spare report of $design, $::env(SPARE_DB)"

# STAGE LIST
# The spare stage lists each cluster with its grid point and clock.
set listed {}
set listed_count ""
set channel [open $::env(SPARE_LIST)]
foreach row [split [read $channel] \n] {
  if {$row eq "" || [regexp {^clusters ([0-9]+)$} $row -> listed_count]} {
    continue
  }
  if {[regexp {^level (\S+)$} $row -> name]} {
    if {$name ne $design} {
      fail "the stage's list is of $name, not of $design"
    }
  } elseif {[regexp {^(spare_c[0-9]+) ([-0-9.]+) ([-0-9.]+) (\S+) ([0-9]+)$} $row -> name x y clock cells]} {
    dict set listed $name [list $x $y $clock $cells]
  } elseif {[string match "grid *" $row]} {
    say "stage's $row"
  } else {
    fail "unparsed line in the stage's list: $row"
  }
}
close $channel
if {$listed_count eq "" || $listed_count != [dict size $listed]} {
  fail "the stage's list names [dict size $listed] clusters, and its count line says '$listed_count'"
}

# PLANNED CLUSTER
# Named as the stage names them. The ties take the logic inputs and the flop's
# D low, the flop's reset and the gate's enable high.
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stop "no cell $name in the database's libraries"
  }
  return $master
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set planned {}
set low_count 1
foreach {cell count} $spare_mix {
  for {set k 0} {$k < $count} {incr k} {
    dict set planned [string map {sg13g2_ ""} $cell]_$k [list $cell logic]
  }
  incr low_count [expr {$count * [llength [input_pins [master_of $cell]]]}]
}
for {set k 0} {$k < $spare_diodes} {incr k} {
  dict set planned diode_$k [list $spare_diode diode]
}
dict set planned flop [list $spare_flop flop]
dict set planned gate [list $spare_gate gate]
foreach {cell pins} [list $spare_tie_low $low_count $spare_tie_high 2] {
  for {set k 0} {$k < int(ceil($pins / double($spare_tie_loads)))} {incr k} {
    dict set planned [string map {sg13g2_ ""} $cell]_$k [list $cell tie]
  }
}
set kinds {}
dict for {suffix item} $planned {
  dict incr kinds [lindex $item 0]
}

# SPARES IN THE LAYOUT
proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set clusters {}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_(.+)$} [$inst getName] -> cluster suffix]} {
    continue
  }
  dict set clusters $cluster cells $suffix $inst
  incr spare_count
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set clusters [lsort -dictionary -stride 2 -index 0 $clusters]

proc kind_of {suffix} {
  if {[dict exists $::planned $suffix]} {
    return [lindex [dict get $::planned $suffix] 1]
  }
  return unplanned
}

proc cell {cluster suffix} {
  set cells [dict get $::clusters $cluster cells]
  if {[dict exists $cells $suffix]} {
    return [dict get $cells $suffix]
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The instance that drives a net, or the input port on it.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return ""
}

proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  lassign [driver_of $net] kind object
  if {$kind ne "cell"} {
    return ""
  }
  set inst [$object getInst]
  return [list [[$inst getMaster] getName] [$inst getName]]
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# From a net up through buffers, inverters and delay cells, which the tree
# builder and repair put in, to a port or to the first other cell.
proc trace_up {net} {
  set inversions 0
  set seen {}
  while {![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    lassign [driver_of $net] kind object
    if {$kind eq ""} {
      return [list open [$net getName] $inversions]
    }
    if {$kind eq "port"} {
      return [list port [$object getName] $inversions]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list cell $inst $inversions]
    }
    if {[string match sg13g2_inv* $master]} {
      incr inversions
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list open [$inst getName] $inversions]
    }
  }
  return [list loop [$net getName] $inversions]
}

# A clock root is a clock port or a clock multiplexer whose data inputs come
# from ports. It stands for the ports it carries.
proc root_ports {root} {
  lassign $root kind object
  if {$kind eq "port"} {
    return [list $object]
  }
  if {$kind ne "cell" || ![string match sg13g2_mux2* [[$object getMaster] getName]]} {
    return ""
  }
  set ports {}
  foreach pin {A0 A1} {
    set iterm [$object findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    lassign [trace_up [$iterm getNet]] input_kind name
    if {$input_kind ne "port"} {
      return ""
    }
    lappend ports $name
  }
  return $ports
}

proc root_name {root} {
  lassign $root kind object
  if {$kind eq "cell"} {
    return "[$object getName] ([[$object getMaster] getName])"
  }
  return "$kind $object"
}

proc root_text {root ports} {
  if {[lindex $root 0] eq "cell" && [llength $ports]} {
    return "[root_name $root] of [join $ports /]"
  }
  return [root_name $root]
}

# CLUSTERS
set count [dict size $clusters]
say ""
say "clusters: $count in the layout, $planned_clusters planned, [dict size $listed] in the stage's list"
if {$count != $planned_clusters} {
  fail "$count clusters in the layout against $planned_clusters in the plan"
}
dict for {name item} $listed {
  if {![dict exists $clusters $name]} {
    fail "$name of the stage's list is not in the layout"
  }
}
dict for {name cluster} $clusters {
  if {![dict exists $listed $name]} {
    fail "$name is not in the stage's list"
  }
}

say "x, y: centre of the cluster's cells; off: Manhattan distance from the stage's point"
say [format "%-10s %8s %8s %7s %6s  %s" cluster "x um" "y um" "off um" cells "tie loads (low; high)"]
dict for {name cluster} $clusters {
  set cells [dict get $cluster cells]
  set xs {}
  set ys {}
  dict for {suffix inst} $cells {
    lassign [centre_um $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set clusters $name x $x
  dict set clusters $name y $y
  set offset -
  if {[dict exists $listed $name]} {
    lassign [dict get $listed $name] listed_x listed_y
    set offset [format %.1f [expr {abs($x - $listed_x) + abs($y - $listed_y)}]]
  }

  dict for {suffix item} $planned {
    lassign $item cell
    if {![dict exists $cells $suffix]} {
      fail "$name lacks its ${name}_$suffix ($cell)"
    } elseif {[[[dict get $cells $suffix] getMaster] getName] ne $cell} {
      fail "${name}_$suffix is a [[[dict get $cells $suffix] getMaster] getName], not a $cell"
    }
  }
  dict for {suffix inst} $cells {
    if {[kind_of $suffix] eq "unplanned"} {
      fail "${name}_$suffix ([[$inst getMaster] getName]) is no cell of the plan"
    }
  }

  set tie_loads {low {} high {}}
  dict for {suffix inst} $cells {
    if {[kind_of $suffix] ne "tie"} {
      continue
    }
    set polarity [expr {[[$inst getMaster] getName] eq $spare_tie_high ? "high" : "low"}]
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [loads_of [$iterm getNet]]
      }
    }
    dict lappend tie_loads $polarity $loads
    if {$loads > $spare_tie_loads} {
      fail "${name}_$suffix drives $loads loads, more than $spare_tie_loads"
    }
  }
  say [format "%-10s %8.1f %8.1f %7s %6d  %s; %s" $name $x $y $offset [dict size $cells] \
    [join [dict get $tie_loads low] " "] [join [dict get $tie_loads high] " "]]
}

# SPARES BY CELL
say ""
say [format "%-20s %10s %7s %5s %6s %8s" cell "a cluster" fewest most total planned]
dict for {cell per_cluster} $kinds {
  set found {}
  dict for {name cluster} $clusters {
    set number 0
    dict for {suffix inst} [dict get $cluster cells] {
      if {[[$inst getMaster] getName] eq $cell} {
        incr number
      }
    }
    lappend found $number
  }
  if {[llength $found] == 0} {
    set found 0
  }
  say [format "%-20s %10d %7d %5d %6d %8d" $cell $per_cluster [tcl::mathfunc::min {*}$found] \
    [tcl::mathfunc::max {*}$found] [tcl::mathop::+ {*}$found] [expr {$per_cluster * $planned_clusters}]]
}

# PINS, TIES, STATUS
# Every spare input is on a tie of its own cluster, but the diodes', which are
# left open for an ECO net.
set open_diodes 0
set diodes 0
dict for {name cluster} $clusters {
  dict for {suffix inst} [dict get $cluster cells] {
    set kind [kind_of $suffix]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    set kept [$inst isDoNotTouch]
    if {$kind in {logic diode tie} && !$kept} {
      fail "[$inst getName] is not dont_touch"
    } elseif {$kind in {flop gate} && $kept} {
      fail "[$inst getName] is dont_touch, which stops the tree builder"
    }
    if {$kind eq "diode"} {
      incr diodes
      set wired 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set wired 1
        }
      }
      incr open_diodes [expr {!$wired}]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        fail "[pin_name $iterm] is on no net"
        continue
      }
      set wanted ""
      if {$kind eq "logic" || ($kind eq "flop" && $pin eq "D")} {
        set wanted $spare_tie_low
      } elseif {($kind eq "flop" && $pin eq "RESET_B") || ($kind eq "gate" && $pin eq "GATE")} {
        set wanted $spare_tie_high
      }
      if {$wanted eq ""} {
        continue
      }
      lassign [tie_of $iterm] tie_cell tie_name
      if {$tie_cell ne $wanted || ![string match ${name}_* $tie_name]} {
        fail "[pin_name $iterm] is on [[$iterm getNet] getName], not on a $wanted of $name"
      }
    }
  }
}

# CLOCK BRANCHES AND SCAN ENABLE
say ""
say [format "%-10s %-30s %-40s %s" cluster "gate clock net" driver root]
dict for {name cluster} $clusters {
  set flop [cell $name flop]
  set gate [cell $name gate]
  if {$flop eq "" || $gate eq "" || [[$flop getMaster] getName] ne $spare_flop || [[$gate getMaster] getName] ne $spare_gate} {
    say [format "%-10s %s" $name "no flop or no gate of the plan"]
    continue
  }
  # The tree builder may put a buffer between the gate and its flop.
  set gclk [[$gate findITerm GCLK] getNet]
  set flop_clock [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 4 && $flop_clock ne "NULL" && $flop_clock ne $gclk} {incr depth} {
    set driver [$flop_clock getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set flop_clock [[[$driver getInst] findITerm A] getNet]
  }
  if {$gclk eq "NULL" || $flop_clock ne $gclk} {
    fail "[$flop getName] is not clocked by [$gate getName]"
  }
  foreach inst [list $flop $gate] {
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq "NULL"} {
      continue
    }
    lassign [trace_up [$sce getNet]] kind object inversions
    if {$kind eq "port" && $object eq $scan_enable && $inversions % 2 == 0} {
      continue
    }
    set source [root_name [list $kind $object]]
    if {$inversions % 2} {
      append source " inverted"
    }
    fail "[pin_name $sce] is on [[$sce getNet] getName], which comes from $source, not from $scan_enable"
  }

  set clock_net [[$gate findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    say [format "%-10s %s" $name "gate clock on no net"]
    dict set clusters $name clocks {}
    continue
  }
  lassign [driver_of $clock_net] kind object
  set driver none
  if {$kind eq "port"} {
    set driver "port [$object getName]"
  } elseif {$kind eq "cell"} {
    set driver "[[$object getInst] getName] ([[[$object getInst] getMaster] getName])"
  }
  set root [trace_up $clock_net]
  set ports [root_ports $root]
  dict set clusters $name clocks $ports
  if {[llength $ports] == 0} {
    fail "[$gate getName] is clocked from [root_name $root], which is no clock root"
  }
  say [format "%-10s %-30s %-40s %s" $name [$clock_net getName] $driver [root_text $root $ports]]
}

# SCAN CHAINS
# The chain runs from a flop's Q to the next SCD or scan output, through the
# buffers, inverters and delay cells that repair puts in a link.
proc chain_step {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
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
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [chain_step [$output getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

say ""
set chain_of {}
foreach {clock indices} $scan_chains {
  foreach index $indices {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "no scan_in\[$index\] on a net"
      continue
    }
    set net [$port getNet]
    set flops {}
    set seen {}
    set end ""
    while {1} {
      lassign [chain_step $net 10] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {$kind eq "" || [dict exists $seen [$object getName]]} {
        break
      }
      dict set seen [$object getName] 1
      lappend flops $object
      set q [$object findITerm Q]
      if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        break
      }
      set net [$q getNet]
    }
    set length [llength $flops]
    say "chain $index ($clock): $length flops to [expr {$end eq "" ? "an open end" : $end}]"
    if {$end ne "scan_out\[$index\]"} {
      set last [expr {$length ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
      fail "chain $index stops after $length flops at $last, not at scan_out\[$index\]"
    }
    set previous "scan_in\[$index\]"
    set position 0
    foreach flop $flops {
      incr position
      if {[regexp {^(spare_c[0-9]+)_flop$} [$flop getName] -> cluster]} {
        set link -
        if {$position > 1} {
          lassign [centre_um $flop] x y
          lassign [centre_um [lindex $flops $position-2]] previous_x previous_y
          set link [format %.1f [expr {abs($x - $previous_x) + abs($y - $previous_y)}]]
        }
        dict set chain_of $cluster [list $index $clock $position $length $previous $link]
      }
      set previous [$flop getName]
    }
  }
}

say ""
say "link: Manhattan distance from the flop before it in the chain"
say [format "%-10s %6s %9s %8s  %s" cluster chain position "link um" "after"]
dict for {name cluster} $clusters {
  if {[cell $name flop] eq ""} {
    continue
  }
  if {![dict exists $chain_of $name]} {
    say [format "%-10s %6s" $name none]
    fail "${name}_flop is in no scan chain"
    continue
  }
  lassign [dict get $chain_of $name] index clock position length previous link
  say [format "%-10s %6d %9s %8s  %s" $name $index $position/$length $link $previous]
  if {[dict exists $cluster clocks] && [llength [dict get $cluster clocks]] && $clock ni [dict get $cluster clocks]} {
    fail "${name}_flop is in chain $index of $clock, and its gate is on [join [dict get $cluster clocks] /]"
  }
}

# REACH
# Logic is every placed standard cell but fill, diodes and spares. In the top
# only the column east of the partitions and their halo counts.
set region_west ""
if {[info exists lane_pattern]} {
  foreach inst [$block getInsts] {
    if {[regexp $lane_pattern [$inst getName]]} {
      set east [expr {[[$inst getBBox] xMax] / double($dbu) + $side_halo}]
      if {$region_west eq "" || $east > $region_west} {
        set region_west $east
      }
    }
  }
  if {$region_west eq ""} {
    stop "no partition matches $lane_pattern"
  }
}
set standard_cells 0
set logic_cells 0
set west_cells 0
set reach 0.0
set reach_cell ""
set reach_cluster ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr standard_cells
  if {[$master getType] ne "CORE" || ![$inst isPlaced] || [string match spare_c* [$inst getName]]} {
    continue
  }
  lassign [centre_um $inst] x y
  if {$region_west ne "" && $x < $region_west} {
    incr west_cells
    continue
  }
  incr logic_cells
  set nearest ""
  dict for {name cluster} $clusters {
    set distance [expr {abs($x - [dict get $cluster x]) + abs($y - [dict get $cluster y])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_cluster $name
    }
  }
  if {$nearest ne "" && $nearest > $reach} {
    set reach $nearest
    set reach_cell [$inst getName]
    set reach_cluster $nearest_cluster
  }
}

say ""
if {$region_west ne ""} {
  say [format "reach: %d logic cells east of %.1f um; the %d cells of the west column and the channels between the partitions are out of reach" \
    $logic_cells $region_west $west_cells]
} else {
  say "reach: $logic_cells logic cells"
}
say [format "farthest logic cell %s, %.1f um from %s (Manhattan)" $reach_cell $reach $reach_cluster]
if {$logic_cells == 0 || $count == 0} {
  fail "no reach measured: $logic_cells logic cells and $count clusters"
} elseif {![info exists spare_reach_limit]} {
  fail [format "the plan sets no spare_reach_limit (reach measured %.1f um)" $reach]
} elseif {$reach > $spare_reach_limit} {
  fail [format "%s is %.1f um from the nearest cluster, over the limit of %.1f um" $reach_cell $reach $spare_reach_limit]
} else {
  say [format "limit %.1f um" $spare_reach_limit]
}

# COUNTS
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
say ""
say "clusters $count (plan $planned_clusters)"
say [format "spare cells %d, %.2f%% of %d standard cells without fill" $spare_count \
  [expr {100.0 * $spare_count / max(1, $standard_cells)}] $standard_cells]
say [format "spare area %.0f um2, %.3f%% of the core's %.0f um2" $spare_area [expr {100.0 * $spare_area / $core_area}] $core_area]
say "diodes $diodes, $open_diodes of them open"

finish
