source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl
source $::env(FLOW_DIR)/reference.tcl

load_design netlist
load_constraints

# DIE, CORE AND MACROS

set reference [read_reference $reference_def]
reference_floorplan $reference
source $::env(FLOW_DIR)/tracks.tcl
reference_macros $reference

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is release 1.0's, so utilisation is an outcome. Above 52 +- 1% the
# synthesis is revisited, not the floorplan. Below it the cells fit with room to
# spare, so the stage goes on and the floorplan check reports the miss.
set measured [expr {($cell_area + $macro_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilisation %.1f%%" $cell_area $macro_area [expr {100.0 * $measured}]]
if {$measured - $utilisation > 0.01} {
  error [format "floorplan: utilisation %.1f%% is over %.0f +- 1%%" [expr {100.0 * $measured}] [expr {100.0 * $utilisation}]]
}
if {$utilisation - $measured > 0.01} {
  puts [format "floorplan: utilisation %.1f%% is under %.0f +- 1%%, which the floorplan check reports" \
    [expr {100.0 * $measured}] [expr {100.0 * $utilisation}]]
}

# KEEP-OUTS

# A macro's signal pins face the logic; rows stop short of each macro, and a
# placement blockage over the band in front of its pins keeps that band for the
# pin escapes.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set north 0
  set south 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {([$pin_box yMin] + [$pin_box yMax]) / 2.0 > $middle} {
      incr north
    } else {
      incr south
    }
  }
  return [expr {$north > $south ? "north" : "south"}]
}

cut_rows -halo_width_x $side_halo -halo_width_y $pin_side_halo
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu - $side_halo}]
  set right [expr {double([$box xMax]) / $dbu + $side_halo}]
  if {[pin_side $inst] eq "north"} {
    set bottom [expr {double([$box yMax]) / $dbu}]
    set top [expr {$bottom + $pin_side_halo}]
    set halo [list $side_halo 0 $side_halo $pin_side_halo]
  } else {
    set top [expr {double([$box yMin]) / $dbu}]
    set bottom [expr {$top - $pin_side_halo}]
    set halo [list $side_halo $pin_side_halo $side_halo 0]
  }
  create_blockage -region [list [expr {max($left, $core_left)}] $bottom [expr {min($right, $core_right)}] $top]
  set_macro_halo -macro_name [$inst getName] -halo $halo
}

# PINS

reference_pins $reference
set_routing_layers -signal [join $signal_layers -]

save_stage 1_floorplan
report_stage 1_floorplan
