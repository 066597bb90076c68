source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 6_route
set ::clock_tree_built 1
load_constraints
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules -for_timing

# MISSES

# Hold must keep a floor above zero here, since sign-off extracts with rules of
# its own and reads the fast corner on minimum RC.
set hold_floor 0.05
set setup_missed 0
set hold_missed 0
foreach corner $corners {
  if {[worst_slack -max -scene $corner] < 0.0} {
    set setup_missed 1
  }
  if {[worst_slack -min -scene $corner] < $hold_floor} {
    set hold_missed 1
  }
}
set markers [drc_markers $results/reports/6_route_drc.rpt]
puts "eco: setup missed $setup_missed, hold under $hold_floor ns $hold_missed, router markers $markers"

# REPAIR ROUND

# Only the nets that the repairs touch are routed again.
if {$setup_missed || $hold_missed} {
  global_route -start_incremental
  if {$setup_missed} {
    repair_timing -setup -setup_margin 0.02
  }
  if {$hold_missed} {
    repair_hold [expr {$hold_floor + 0.03}]
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 20
}
if {$setup_missed || $hold_missed || $markers > 0} {
  detailed_route -output_drc $results/reports/7_eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
  set markers [drc_markers $results/reports/7_eco_drc.rpt]
}

save_stage 7_eco
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage 7_eco
report_hold 7_eco
set channel [open $results/reports/7_eco.rpt a]
puts $channel "router markers $markers"
close $channel
