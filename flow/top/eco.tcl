source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 6_route
set ::clock_tree_built 1

# MODES

# The repairs here see the shift mode too, where clk_scan drives both trees
# and the paths between the two domains keep their hold checks.
set_mode func
load_constraints
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty $liberty($corner)
}
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func
set scenes [concat $corners [lmap corner $corners { string cat shift_ $corner }]]
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules -for_timing

set block [ord::get_db_block]
set sram_clock_pins {A_CLK B_CLK}
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    lappend tables [$inst getName]
  }
}
set entry [sta::sta_to_db_inst [lindex [get_cells clock_entry*] 0]]
set entry_net [[$entry getFirstOutput] getNet]

proc route_again {name} {
  global results signal_layers
  detailed_route -output_drc $results/reports/${name}_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
  return [drc_markers $results/reports/${name}_drc.rpt]
}

# The cells from the clock entry down to a table's clock pin, entry side first.
proc table_branch {table} {
  global entry_net sram_clock_pins
  set cells {}
  set net [[[[ord::get_db_block] findInst $table] findITerm [lindex $sram_clock_pins 0]] getNet]
  while {$net ne $entry_net} {
    set inst [[$net getFirstOutput] getInst]
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

proc table_offsets {} {
  global tables
  set mean [mean_clock_arrival clk_core slow]
  return [join [lmap table $tables { format %.3f [expr {$mean - [sram_arrival $table]}] }]]
}

# CLOCK TRIM

# The estimates that built the trees overstate the deep register side of the
# core tree, which extracted wires show up to 0.2 ns earlier at the slow corner
# against the tables and the hclk tree. The table offsets and the hclk tree's
# wait are set again here. The change that each needs comes from the
# extracted wires, and the delay cells are timed by the estimates, which
# differ little for a cell.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
# Held 0.1 ns under the plan's 1.05 ns for sign-off's slower register tree (see cts.tcl).
set offset_target 0.95
set offset_limit 1.2
set balance_tolerance 0.04
lassign [partition_port_hold fast] hold_in hold_out
set register_mean [mean_clock_arrival clk_core slow]
set bus_mean [mean_clock_arrival hclk slow]
set trim [expr {abs($register_mean - $bus_mean) > $balance_tolerance}]
foreach table $tables {
  dict set extracted $table [sram_arrival $table]
  if {abs($register_mean - [dict get $extracted $table] - $offset_target) > $balance_tolerance} {
    set trim 1
  }
}
puts [format "eco: partition port hold at fast %.3f in and %.3f out, table offsets at slow %s, hclk %.3f ns behind" \
  $hold_in $hold_out [table_offsets] [expr {$bus_mean - $register_mean}]]

# Takes out the delay cells in front of a cell of a clock branch, and frees
# the cell for new ones.
proc strip_pads {name} {
  set pads {}
  set net [[[[ord::get_db_block] findInst $name] findITerm A] getNet]
  set driver [[$net getFirstOutput] getInst]
  while {[string match clock_pad* [$driver getName]]} {
    lappend pads [$driver getName]
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  unset_dont_touch [get_cells [concat $name $pads]]
  if {[llength $pads] > 0} {
    remove_buffers [get_cells $pads]
  }
}

set clock_pads {}
set markers 0
if {$trim} {
  global_route -start_incremental
  estimate_parasitics -placement

  # The hclk tree and each table branch shed their delay cells and wait anew,
  # for the register mean and for the mean less the offset. The cells come in
  # steps of about 0.1 ns at the slow corner, so each is held to 0.04 ns.
  set offset_tolerance $balance_tolerance
  set bus_entry [get_full_name [lindex [get_cells bus_clock_entry*] 0]]
  set target [expr {[mean_clock_arrival hclk slow] + $register_mean - $bus_mean}]
  strip_pads $bus_entry
  estimate_parasitics -placement
  set head [get_pins $bus_entry/A]
  lappend clock_pads {*}[pad_clock $head [pin_location $head] $target {mean_clock_arrival hclk slow} clock_pad_bus]
  set_dont_touch [get_cells $bus_entry]

  foreach table $tables {
    set target [expr {[sram_arrival $table] + $register_mean - $offset_target \
      - [dict get $extracted $table]}]
    set head [lindex [lsearch -all -inline -not -glob [lmap inst [table_branch $table] { $inst getName }] clock_pad*] 0]
    strip_pads $head
    estimate_parasitics -placement
    lappend clock_pads {*}[pad_clock [get_pins $head/A] [pin_location [get_pins $head/A]] $target \
      [list sram_arrival $table]]
    set_dont_touch [get_cells $head]
  }
  detailed_placement
  set_dont_touch $clock_pads
  global_route -end_incremental
  set markers [route_again 7_1_clock_trim]
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  lassign [partition_port_hold fast] hold_in hold_out
  set register_mean [mean_clock_arrival clk_core slow]
  puts [format "eco: partition port hold at fast %.3f in and %.3f out, table offsets at slow %s, hclk %.3f ns behind, %d router markers" \
    $hold_in $hold_out [table_offsets] [expr {[mean_clock_arrival hclk slow] - $register_mean}] $markers]
  foreach table $tables {
    if {$register_mean - [sram_arrival $table] > $offset_limit} {
      error "eco: $table is clocked more than $offset_limit ns ahead of the registers at slow"
    }
  }
} else {
  set markers [drc_markers $results/reports/6_route_drc.rpt]
}

# MISSES

# Hold must keep a floor above zero here, since sign-off extracts with rules of
# its own and reads the fast corner on minimum RC.
set hold_floor 0.05
set setup_missed 0
set hold_missed 0
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < 0.0} {
    set setup_missed 1
  }
  if {[hold_missed $scene $hold_floor]} {
    set hold_missed 1
  }
}
puts "eco: setup missed $setup_missed, hold under $hold_floor ns $hold_missed, router markers $markers"

# REPAIR ROUND

# Only the nets that the repairs touch are routed again.
if {$setup_missed || $hold_missed} {
  global_route -start_incremental
  if {$setup_missed} {
    repair_timing -setup -setup_margin 0.02
  }
  if {$hold_missed} {
    repair_hold [expr {$hold_floor + 0.05}]
  }
  partition_diodes
  global_connect
  detailed_placement
  check_placement
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 20
}
if {$setup_missed || $hold_missed || $markers > 0} {
  set markers [route_again 7_eco]
}

save_stage 7_eco
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage 7_eco
report_hold 7_eco
lassign [partition_port_hold fast] hold_in hold_out
set channel [open $results/reports/7_eco.rpt a]
puts $channel [format "partition port hold at fast %.3f in, %.3f out" $hold_in $hold_out]
puts $channel "table offsets at slow [table_offsets]"
foreach scene [lrange $scenes [llength $corners] end] {
  puts $channel [format "%-10s setup worst slack %.3f, hold worst slack %.3f" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $channel "router markers $markers"
close $channel
