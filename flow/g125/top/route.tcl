source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 6_global_route
set ::clock_tree_built 1
load_constraints

# The global routes and their repairs, with the partitions' diodes, are the
# stage before's. The detailed route starts only where they left no setup or
# hold miss at either corner. The tables' offsets and the shift-mode hold of
# the crossings are set on the extracted wires in the next stage, as released.
estimate_parasitics -global_routing
foreach corner $corners {
  if {[worst_slack -max -scene $corner] < 0.0 || [worst_slack -min -scene $corner] < 0.0} {
    error "route: timing at the $corner corner misses on global routes, see 6_global_route.rpt"
  }
}

# ANTENNAS

repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $results/reports/6_3_antennas.rpt
check_placement

# DETAILED ROUTE

detailed_route -output_drc $results/reports/6_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
save_stage 6_route
set antennas [check_antennas -report_file $results/reports/6_route_antennas.rpt]

# The router's patches are saved ahead of the extraction, which drops them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage 6_route
report_hold 6_route
set tables [lmap cell [get_cells -filter "ref_name == $sram_name" *] { sta::sta_to_db_inst $cell }]
write_offset_table $results/reports/6_route_offsets.txt clk_core [macro_clock_pins $tables {A_CLK B_CLK}] $corners
report_register_clock $results/reports/6_route_clock.rpt clk_core $corners
set channel [open $results/reports/6_route.rpt a]
puts $channel "router markers [drc_markers $results/reports/6_route_drc.rpt], antenna violations $antennas"
close $channel
