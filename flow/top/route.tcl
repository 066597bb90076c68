source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 5_cts
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION DIODES

set diodes [partition_diodes]
global_connect
detailed_placement
check_placement
puts "route: $diodes diodes at the partitions' pins and the gates they drive"

# GLOBAL ROUTE

# Metal2 and Metal3 keep most of their tracks for the detailed router, which
# crowding there slows more than anything else. An overflow stops the stage.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $results/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_global_route
report_hold 6_1_global_route

# REPAIR ON GLOBAL ROUTES

# Cells that the repairs put behind a lane output get their diodes too.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_hold 0.1
set diodes [partition_diodes]
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
save_stage 6_2_global_repair
report_stage 6_2_global_repair
report_hold 6_2_global_repair
puts "route: $diodes diodes added after the repairs"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $results/reports/6_2_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -format end > $results/reports/6_2_hold.rpt

# The detailed route takes most of the run, so the stage stops here when the
# global routes miss setup by more than their estimate can be trusted, or hold.
set setup_floor -0.1
foreach corner $corners {
  if {[worst_slack -max -scene $corner] < $setup_floor || [worst_slack -min -scene $corner] < 0.0} {
    error "route: timing at the $corner corner misses on global routes, see 6_2_global_repair.rpt"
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
set channel [open $results/reports/6_route.rpt a]
puts $channel "router markers [drc_markers $results/reports/6_route_drc.rpt], antenna violations $antennas"
close $channel
