set checks [file dirname [info script]]
source $checks/common.tcl

set level $::env(LEVEL)
misses_load $level
if {[catch {load_layout $::env(DATABASE)} message]} {
  unmeasured floorplan_$level - $message
  finish
}
set block [ord::get_db_block]
set die [$block getDieArea]

# PARTITION

# Utilisation at the floorplan counts the synthesized cells and the macros over
# the core, as sign-off does. The aspect is that of the partition's outline.
if {$level eq "lane"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area \
    [microns [$core dx]] [microns [$core dy]]]
  if {$cell_area == 0 || $core_area == 0} {
    unmeasured utilisation_lane 52+-1 "no cells or no core in $::env(DATABASE)"
  } else {
    set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    result utilisation_lane [format %.2f $utilisation] 52+-1 [expr {abs($utilisation - 52.0) <= 1.0}]
  }

  # A partition standing north-south has an aspect under 1 and fails too.
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  puts [format "outline %.2f x %.2f um" $width $height]
  set aspect [expr {$width / $height}]
  result aspect_lane [value $aspect] 1.6+-0.05 [expr {abs($aspect - 1.6) <= 0.05}]
  finish
}

# CHANNELS

# The partitions stack north to south. Every gap between two of them, and
# between one and a die edge, is a plain channel of the top.
set lanes {}
foreach name $::env(BLOCKS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    unmeasured partition_$name placed "no partition $name in $::env(DATABASE)"
    continue
  }
  lappend lanes [list [microns [[$inst getBBox] yMax]] $inst]
}
if {[llength $lanes] == 0} {
  finish
}
set lanes [lmap item [lsort -real -decreasing -index 0 $lanes] { lindex $item 1 }]

proc channel {name width} {
  result channel_$name [value $width] 0..30 [expr {$width >= 0 && $width <= 30.0}]
}

set north [lindex $lanes 0]
channel north_[$north getName] [microns [expr {[$die yMax] - [[$north getBBox] yMax]}]]
foreach upper [lrange $lanes 0 end-1] lower [lrange $lanes 1 end] {
  channel [$upper getName]_[$lower getName] [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
}
set south [lindex $lanes end]
channel south_[$south getName] [microns [expr {[[$south getBBox] yMin] - [$die yMin]}]]
foreach inst $lanes {
  channel west_[$inst getName] [microns [expr {[[$inst getBBox] xMin] - [$die xMin]}]]
}

finish
