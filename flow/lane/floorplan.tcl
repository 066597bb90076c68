source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl

load_design netlist
load_constraints

# CORE SIZE

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The core's corner lies on the row and site grid.
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(FLOW_DIR)/tracks.tcl

# MACROS

proc find_macro {macros pattern role} {
  set found {}
  foreach inst $macros {
    if {[regexp -nocase $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match the $role pattern '$pattern'"
  }
  return [lindex $found 0]
}

set fifo [find_macro $macros $fifo_pattern FIFO]
set bank0 [find_macro $macros $bank0_pattern "bank 0"]
set bank1 [find_macro $macros $bank1_pattern "bank 1"]

set macro_width [expr {double([[$fifo getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$fifo getMaster] getHeight]) / $dbu}]

# Macros sit on the site grid, flush with the core edges.
set east_x [expr {$core_left + floor(($core_width - $macro_width) / $site_width) * $site_width}]
set north_y [expr {$core_top - $macro_height}]
if {$east_x < $core_left + $macro_width} {
  error "floorplan: the core is too narrow for the FIFO and bank 1 side by side on the south edge"
}

# The kit's macro has its pins on the south edge in R0, so MX turns them north.
place_macro -macro_name [$fifo getName] -location [list $core_left $core_bottom] -orientation MX -exact
place_macro -macro_name [$bank1 getName] -location [list $east_x $core_bottom] -orientation MX -exact
place_macro -macro_name [$bank0 getName] -location [list $east_x $north_y] -orientation R0 -exact

# KEEP-OUTS

# Rows stop short of each macro, and a placement blockage over the band in
# front of its pins keeps that band for the pin escapes.
cut_rows -halo_width_x $side_halo -halo_width_y $pin_side_halo
foreach {inst facing} [list $fifo north $bank1 north $bank0 south] {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu - $side_halo}]
  set right [expr {double([$box xMax]) / $dbu + $side_halo}]
  if {$facing eq "north"} {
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

# Lane pins stand above the FIFO's keep-out, the others between the banks'.
set pins_bottom [expr {$core_bottom + $macro_height + $pin_side_halo}]
set pins_top [expr {$north_y - $pin_side_halo}]
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match west_* $name]} {
    lappend west_pins $name
  } elseif {$name ne "clk_core"} {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$pins_bottom-$core_top
set_io_pin_constraint -pin_names $east_pins -region right:$pins_bottom-$pins_top
place_pin -pin_name clk_core -layer $pin_layer_horizontal \
  -location [list $die_right [expr {$die_top / 2}]] \
  -force_to_die_boundary
# Pins a few tracks apart leave each its own escape, here and in the top.
place_pins -hor_layers $pin_layer_horizontal -ver_layers Metal2 -min_distance $pin_spacing

set_routing_layers -signal [join $signal_layers -]

save_stage 1_floorplan
report_stage 1_floorplan
