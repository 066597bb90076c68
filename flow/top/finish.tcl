source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 7_eco
set ::clock_tree_built 1
load_constraints

# FILL

# Plain fill cells alone, since the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE

save_stage final
write_verilog -remove_cells $fill_cells $results/final.v

# CHECKS

detailed_route -check_only -output_drc $results/reports/final_drc.rpt
set markers [drc_markers $results/reports/final_drc.rpt]
set antennas [check_antennas -report_file $results/reports/final_antennas.rpt]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage final
report_hold final
lassign [partition_port_hold fast] hold_in hold_out
set channel [open $results/reports/final.rpt a]
puts $channel [format "partition port hold at fast %.3f in, %.3f out" $hold_in $hold_out]
puts $channel "router markers $markers, antenna violations $antennas"
close $channel

set tables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    lappend tables $inst
  }
}
report_register_clock $results/reports/final_clock.rpt clk_core $corners
report_register_clock $results/reports/final_bus_clock.rpt hclk $corners
report_partition_clock $results/reports/final_partitions.rpt clk_core $corners
write_offset_table $results/reports/offsets.txt clk_core [macro_clock_pins $tables {A_CLK B_CLK}] $corners
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $results/reports/final_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $results/reports/final_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -format end > $results/reports/final_hold.rpt

if {$markers > 0 || $antennas > 0} {
  error "finish: $markers router markers and $antennas antenna violations left"
}
check_placed
