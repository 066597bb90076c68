source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

load_design netlist
load_constraints

# PARTITIONS AND TABLES

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set lanes {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_name} {
    lappend tables $inst
  } elseif {[$master isBlock]} {
    if {![regexp $lane_pattern [$inst getName] -> index]} {
      error "floorplan: block [$inst getName] is no lane partition"
    }
    lappend lanes [list $index $inst]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 4 || [llength $tables] != 2} {
  error "floorplan: [llength $lanes] lane partitions and [llength $tables] tables, not 4 and 2"
}

proc find_table {tables pattern role} {
  foreach inst $tables {
    if {[regexp -nocase $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no table matches the $role pattern '$pattern'"
}
set deadtime [find_table $tables $deadtime_pattern "dead-time"]
set weight [find_table $tables $weight_pattern "weight"]

set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Turned R270, a table is as wide as the macro is high.
set table_width [expr {double([[$deadtime getMaster] getHeight]) / $dbu}]
set table_height [expr {double([[$deadtime getMaster] getWidth]) / $dbu}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# DIE

# The partitions stack against the west edge. East of them the top's own
# logic gets a column at the target utilisation, besides the tables and the
# keep-out in front of their pins.
# Partitions stand on the row grid, so that their pins meet the top's tracks;
# the channels grow by less than a row for it.
set core_left [expr {ceil($edge_margin / $site_width) * $site_width}]
# The lanes stand no further than the west column from the edge.
set lane_left [expr {floor($west_column / $site_width) * $site_width}]
set core_bottom [expr {ceil($edge_margin / $row_height) * $row_height}]
set lane_rows [expr {ceil($lane_height / $row_height) * $row_height}]
set lane_pitch [expr {ceil(($lane_height + $lane_channel) / $row_height) * $row_height}]
set core_height [expr {3 * $lane_pitch + $lane_rows}]
set core_top [expr {$core_bottom + $core_height}]

set table_area [expr {2 * $table_height * ($table_width + $pin_side_halo)}]
set region_width [expr {max(($cell_area / $region_utilisation + $table_area) / $core_height, \
  $table_width + $pin_side_halo + $least_logic_width)}]
set region_left [expr {$lane_left + $lane_width}]
set core_right [expr {$region_left + ceil($region_width / $site_width) * $site_width}]
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(FLOW_DIR)/tracks.tcl

puts [format "floorplan: die %.2f x %.2f um, top region %.2f um wide, top cells %.0f um2" \
  $die_right $die_top [expr {$core_right - $region_left}] $cell_area]

# Lane 0 is the northernmost.
foreach item $lanes {
  lassign $item index inst
  set bottom [expr {$core_bottom + (3 - $index) * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $lane_left $bottom] -orientation R0 -exact
}

# The tables stand at mid-height against the east edge, turned R270 so that
# their pins face west towards the datapath and the partitions.
set table_x [expr {$core_left + floor(($core_right - $core_left - $table_width) / $site_width) * $site_width}]
set middle [expr {($core_bottom + $core_top) / 2}]
set deadtime_y [expr {$core_bottom + ceil(($middle + $table_gap / 2 - $core_bottom) / $row_height) * $row_height}]
set weight_y [expr {$core_bottom + floor(($middle - $table_gap / 2 - $table_height - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [$deadtime getName] -location [list $table_x $deadtime_y] -orientation R270 -exact
place_macro -macro_name [$weight getName] -location [list $table_x $weight_y] -orientation R270 -exact

# KEEP-OUTS

# No top cell goes among the partitions: the channels stay plain. The rows
# west of the lanes' halo stay for the west ports.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
create_blockage -region [list [expr {$lane_left - $side_halo}] $core_bottom [expr {$region_left + $side_halo}] $core_top]
foreach inst [list $deadtime $weight] {
  set box [$inst getBBox]
  set right [expr {double([$box xMin]) / $dbu}]
  set bottom [expr {max($core_bottom, double([$box yMin]) / $dbu - $side_halo)}]
  set top [expr {min($core_top, double([$box yMax]) / $dbu + $side_halo)}]
  create_blockage -region [list [expr {$right - $pin_side_halo}] $bottom $right $top]
  set_macro_halo -macro_name [$inst getName] -halo [list $pin_side_halo $side_halo $side_halo $side_halo]
}

# PINS

# Each west port stands level with the lane pin that it feeds.
set north_pins {}
set east_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {[string match west_* $name]} {
    set lane_pin {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set lane_pin $iterm
      }
    }
    if {$lane_pin eq ""} {
      error "floorplan: port $name reaches no lane pin"
    }
    set box [$lane_pin getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  } elseif {[string match ahb_* $name]} {
    lappend north_pins $name
  } elseif {$name ne "clk_core"} {
    lappend east_pins $name
  }
}
place_pin -pin_name clk_core -layer $pin_layer_horizontal -location [list $die_right $middle] -force_to_die_boundary
set_io_pin_constraint -pin_names $north_pins -region top:$region_left-$core_right
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

set_routing_layers -signal [join $signal_layers -]

save_stage 1_floorplan
report_stage 1_floorplan
