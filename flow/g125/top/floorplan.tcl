source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/reference.tcl

load_design netlist
load_constraints

# DIE, CORE AND MACROS

# The lanes and tables stand where release 1.0 placed them: lanes stacked against
# the west edge with lane 0 north, tables at mid-height against the east edge,
# turned so that their pins face the datapath.
set reference [read_reference $reference_def]
reference_floorplan $reference
source $::env(FLOW_DIR)/tracks.tcl
reference_macros $reference

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set lanes {}
set tables {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_name} {
    lappend tables $inst
  } elseif {[$master isBlock]} {
    lappend lanes $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $lanes] != 4 || [llength $tables] != 2} {
  error "floorplan: [llength $lanes] lane partitions and [llength $tables] tables, not 4 and 2"
}
puts [format "floorplan: top cells %.0f um2" $cell_area]

# KEEP-OUTS

# No top cell goes among the partitions: the channels stay plain. The rows west
# of the lanes' halo stay for the west ports. The band west of each table keeps
# its pin escapes.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
set lanes_left Inf
set lanes_right -Inf
foreach inst $lanes {
  set box [$inst getBBox]
  set lanes_left [expr {min($lanes_left, double([$box xMin]) / $dbu)}]
  set lanes_right [expr {max($lanes_right, double([$box xMax]) / $dbu)}]
}
create_blockage -region [list [expr {$lanes_left - $side_halo}] $core_bottom [expr {$lanes_right + $side_halo}] $core_top]
foreach inst $tables {
  set box [$inst getBBox]
  set right [expr {double([$box xMin]) / $dbu}]
  set bottom [expr {max($core_bottom, double([$box yMin]) / $dbu - $side_halo)}]
  set top [expr {min($core_top, double([$box yMax]) / $dbu + $side_halo)}]
  create_blockage -region [list [expr {$right - $pin_side_halo}] $bottom $right $top]
  set_macro_halo -macro_name [$inst getName] -halo [list $pin_side_halo $side_halo $side_halo $side_halo]
}

# PINS

reference_pins $reference

# RESET PINS

# The reset pins' bound is one period from an input delay of 3.9 ns, so their
# synchronisers stand by the pins, behind a port buffer there. The test-mode
# bypass takes its own buffer, so a hold repair for the registers it clears goes
# behind that buffer and never onto the synchronisers' net, which stays as built
# once the scan chains are stitched.
set reset_ports {core_rst_n hresetn}
set region_width 60.0
set region_height 40.0
set core_right [expr {double([$core xMax]) / $dbu}]
set pin_y 0.0
foreach port $reset_ports {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $reset_ports]}]
}

# The region keeps clear of the macros and their halos, stepping a row at a time.
proc clear_of_macros {left bottom right top margin} {
  global block dbu
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$left < [$box xMax] / $dbu + $margin && [$box xMin] / $dbu - $margin < $right \
        && $bottom < [$box yMax] / $dbu + $margin && [$box yMin] / $dbu - $margin < $top} {
      return 0
    }
  }
  return 1
}
set row_height [expr {double([[find_site CoreSite] getHeight]) / $dbu}]
set region_left [expr {$core_right - $region_width}]
set found 0
for {set step 0} {$step < 200 && !$found} {incr step} {
  foreach direction {1 -1} {
    set bottom [expr {$pin_y - $region_height / 2 + $direction * $step * $row_height}]
    set top [expr {$bottom + $region_height}]
    if {$bottom >= $core_bottom && $top <= $core_top \
        && [clear_of_macros $region_left $bottom $core_right $top $side_halo]} {
      set found 1
      break
    }
  }
}
if {!$found} {
  error "floorplan: no room for the reset synchronisers near the reset pins"
}
set region [odb::dbRegion_create $block reset_synchronisers]
odb::dbBox_create $region [expr {round($region_left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region reset_synchronisers]
set buffer_x [expr {$core_right - 5.0}]
set buffer_y [expr {($bottom + $top) / 2}]

foreach port $reset_ports {
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [$port_net getName] \
    -location [list $buffer_x $buffer_y] -buffer_name reset_port -net_name reset_port]
  set reset_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]

  set bypass_loads {}
  set synchronisers {}
  foreach pin [get_pins -of_objects $reset_net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      lappend synchronisers $cell
    } else {
      lappend bypass_loads $pin
    }
  }
  set bypass_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $bypass_loads \
    -location [list $buffer_x $buffer_y] -buffer_name reset_bypass -net_name reset_bypass]

  foreach cell [concat $synchronisers [list $port_buffer $bypass_buffer]] {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  set_dont_touch [list $port_buffer $bypass_buffer]
  puts [format "floorplan: %s buffered at the pin, %d synchronisers by it, bypass of %d loads buffered apart" \
    $port [llength $synchronisers] [llength $bypass_loads]]
}
puts [format "floorplan: reset synchronisers in %.1f %.1f %.1f %.1f um" $region_left $bottom $core_right $top]

set_routing_layers -signal [join $signal_layers -]

save_stage 1_floorplan
report_stage 1_floorplan
