source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/scan.tcl

load_design 1_floorplan
load_constraints

# The swap runs ahead of the power grid, whose global connections then
# reach the new flops.
scan_swap $scan_map $scan_enable

save_stage 2_scan
report_stage 2_scan
