source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

load_design 2_scan
load_constraints

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# TopMetal2 straps run across the whole die and carry the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 60.0 -offset 20.0

# The straps above begin over the lanes, so the rows west of them get a pair
# of narrow straps of their own.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 2.0 -pitch 60.0 -offset 1.0 -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID

# The partitions' TopMetal1 pins are joined where the top's straps cross them.
define_pdn_grid -name lanes -macro -cells dsc_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# TABLE GRID

# Turned R270, the tables' Metal4 supply bars run east-west, parallel to
# Metal5, so TopMetal1 straps cross them and stacked vias join the two.
define_pdn_grid -name tables -macro -cells $sram_name -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tables -layer TopMetal1 -width 4.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid tables -layers {Metal4 TopMetal1}
add_pdn_connect -grid tables -layers {TopMetal1 TopMetal2}

pdngen

save_stage 3_pdn
report_stage 3_pdn
