source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/stages.tcl
source [file dirname [info script]]/edits.tcl
source [file dirname [info script]]/compare.tcl

set base $::env(BASE_DIR)
read_db $base/final.odb
set ::clock_tree_built 1
load_constraints
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
set block [ord::get_db_block]
set clock_nets [find_clock_nets]
set channel [open $results/reports/clock_nets.txt w]
puts $channel [join $clock_nets \n]
close $channel

# CHANGE

# The edits go into an incremental global route, and every net that they
# touch loses its wire, so that only those nets are routed again.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The change is read once without editing, to time the nets it touches first.
set planning 1
source $::env(CHANGE)
set planning 0
set slack_before {}
foreach name [lsort -unique $planned_nets] {
  dict set slack_before $name [net_slack $name]
}

global_route -start_incremental
source $::env(CHANGE)
check_touched
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ROUTE WITH THE CLOCKS HELD

set held [hold_clock_nets]
puts "eco: [expr {[llength $held] / 3}] clock nets held, [llength $touched_nets] nets to route: $touched_nets"
set markers [route_eco eco_route]

# ANTENNAS

# A touched net that the router's bridges leave over the ratio takes a spare
# diode, the free one nearest to its gates, and is routed again.
for {set round 1} {$round <= 2} {incr round} {
  set violating [antenna_nets]
  if {[llength $violating] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $violating {
    set net [$block findNet $name]
    lassign [free_diode_near $net] distance diode
    puts [format "eco: antenna round %d, %s takes %s at %.1f um" $round $name $diode $distance]
    rewire $diode/A $name
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set markers [route_eco eco_antenna_$round]
}
release_clock_nets $held

# SUPPLIES AND SAVE

global_connect
check_placement
save_stage final
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fill_cells $results/final.v

# CHECKS

compare_layouts $base/final.def $results/final.def $clock_nets
detailed_route -check_only -output_drc $results/reports/final_drc.rpt
set markers [drc_markers $results/reports/final_drc.rpt]
set all_antennas [check_antennas -report_file $results/reports/final_antennas.rpt]

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage final
report_hold final
set channel [open $results/reports/final.rpt a]
puts $channel "router markers $markers, antenna violations $all_antennas"
close $channel

set srams [lmap cell [get_cells -filter "ref_name == $sram_name" *] { sta::sta_to_db_inst $cell }]
report_register_clock $results/reports/final_clock.rpt clk_core $corners
write_offset_table $results/reports/offsets.txt clk_core [macro_clock_pins $srams {A_CLK B_CLK}] $corners

# Slack through each touched net's driver, before the change and after.
set channel [open $results/reports/eco_nets.txt w]
puts $channel [format "%-28s %-6s %13s %12s %12s %11s" net corner "setup before" "setup after" "hold before" "hold after"]
foreach name $touched_nets {
  set before [expr {[dict exists $slack_before $name] ? [dict get $slack_before $name] : {}}]
  dict for {corner after} [net_slack $name] {
    lassign [expr {[dict exists $before $corner] ? [dict get $before $corner] : {- -}}] setup_before hold_before
    puts $channel [format "%-28s %-6s %13s %12s %12s %11s" $name $corner $setup_before [lindex $after 0] $hold_before [lindex $after 1]]
  }
}
close $channel
puts [exec cat $results/reports/eco_nets.txt]

if {$markers > 0 || $all_antennas > 0} {
  error "eco: $markers router markers and $all_antennas antenna violations left"
}
check_placed
