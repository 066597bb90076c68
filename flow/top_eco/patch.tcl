source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [llength [standard_cells]]

# CHANGED STAGES
# Worst setup at slow and hold at fast into the two product stages, and into
# their low slices alone, on extracted wires before and after the change.
set stage_groups {product product_a_low product_b_low weighted weighted_a_low weighted_b_low}

proc stage_slacks {} {
  global stage_groups
  set found {}
  foreach group $stage_groups {
    set pins [get_pins u_pixel_path.${group}*/D]
    lappend found $group [lindex [worst_path max input $pins slow] 0] [lindex [worst_path min input $pins fast] 0]
  }
  return $found
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set before [stage_slacks]

# ROUNDING HALF
# Release 1.1 adds 2^13 to the low slice of each product register, whose value
# never reaches 2^22 (counts) or 2^24 (weights) with it. The slice's old next
# state is kept, and an incrementer from bit 13 up goes between it and the
# register: bit 13 inverted, each higher bit flipped when all below it from 13
# are one. The carry chain starts at bit 13, which settles first, so the top
# bit, the latest, passes one XOR, and the bit below it one AND and one XOR.
set slices {
  u_pixel_path.product_a_low 21
  u_pixel_path.product_b_low 21
  u_pixel_path.weighted_a_low 23
  u_pixel_path.weighted_b_low 23
}
set first_bit 13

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

# The router follows the edits from here, so that only the changed nets lose
# their wires and the rest keep theirs.
remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set added {}
set touched {}
foreach {register top_bit} $slices {
  set label [string map {u_pixel_path. round_} $register]
  set carry ""
  for {set bit $first_bit} {$bit <= $top_bit} {incr bit} {
    set flop [$block findInst "$register\[$bit\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
      error "patch: no register $register\[$bit\] in the start database"
    }
    set data_pin [$flop findITerm D]
    set old_next [$data_pin getNet]
    lappend touched $old_next
    set next [new_net ${label}_sum_$bit]

    if {$carry eq ""} {
      set gate [new_cell sg13g2_inv_1 ${label}_flip_$bit]
      [$gate findITerm A] connect $old_next
      [$gate findITerm Y] connect $next
    } else {
      set gate [new_cell sg13g2_xor2_1 ${label}_flip_$bit]
      [$gate findITerm A] connect $old_next
      [$gate findITerm B] connect $carry
      [$gate findITerm X] connect $next
    }
    lappend added $gate
    $data_pin disconnect
    $data_pin connect $next

    # Carry into the next bit
    if {$bit < $top_bit} {
      if {$carry eq ""} {
        set carry $old_next
      } else {
        set chain [new_cell sg13g2_and2_1 ${label}_carry_[expr {$bit + 1}]]
        set carry_net [new_net ${label}_chain_[expr {$bit + 1}]]
        [$chain findITerm A] connect $carry
        [$chain findITerm B] connect $old_next
        [$chain findITerm X] connect $carry_net
        lappend added $chain
        set carry $carry_net
      }
    }
  }
}
puts "patch: [llength $added] cells added on [llength $touched] next-state nets of [expr {[llength $slices] / 2}] registers"

# PLACEMENT

# The new cells start at their register and are legalised into the space that
# the fill cells gave up. Every other cell is locked meanwhile, so none moves.
foreach gate $added {
  set name [$gate getName]
  regexp {^round_(.*)_(flip|carry)_([0-9]+)$} $name -> slice kind bit
  set flop [$block findInst "u_pixel_path.${slice}\[$bit\]\$_DFF_P_"]
  lassign [$flop getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set dbu [$block getDbUnitsPerMicron]
set moved 0.0
foreach gate $added {
  set name [$gate getName]
  regexp {^round_(.*)_(flip|carry)_([0-9]+)$} $name -> slice kind bit
  lassign [[$block findInst "u_pixel_path.${slice}\[$bit\]\$_DFF_P_"] getLocation] x y
  lassign [$gate getLocation] gate_x gate_y
  set moved [expr {max($moved, (abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu))}]
}
puts [format "patch: new cells placed at most %.1f um from their register" $moved]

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

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage 6_patch
report_hold 6_patch
set after [stage_slacks]
set channel [open $results/reports/6_patch.rpt a]
puts $channel "cells added [llength $added], standard cells [llength [standard_cells]] against $start_cells"
puts $channel [format "%-16s %16s %16s" "registers" "slow setup" "fast hold"]
foreach {group setup hold} $before {group_after setup_after hold_after} $after {
  puts $channel [format "%-16s %7.3f -> %6.3f %7.3f -> %6.3f" $group $setup $setup_after $hold $hold_after]
}
puts $channel "router markers $markers, antenna violations $antennas"
close $channel
