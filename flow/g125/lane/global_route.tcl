source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 5_cts
set ::clock_tree_built 1
load_constraints

# GLOBAL ROUTE

# As released: Metal2 and Metal3 keep most of their tracks for the detailed
# router. An overflow stops the stage.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $results/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_global_route
report_hold 6_1_global_route

# REPAIR ON GLOBAL ROUTES

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_hold 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/6_2_congestion.rpt
estimate_parasitics -global_routing
save_stage 6_global_route
write_verilog $results/6_global_route.v
report_stage 6_global_route
report_hold 6_global_route
set srams [lmap cell [get_cells -filter "ref_name == $sram_name" *] { sta::sta_to_db_inst $cell }]
write_offset_table $results/reports/6_global_route_offsets.txt clk_core [macro_clock_pins $srams {A_CLK B_CLK}] $corners
report_register_clock $results/reports/6_global_route_clock.rpt clk_core $corners
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $results/reports/6_global_route_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -format end > $results/reports/6_global_route_hold.rpt
