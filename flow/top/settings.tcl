# FLOORPLAN
set lane_pattern {^u_lane([0-3])$}
# The lanes stand 30 um from the west edge. Between the 10 um edge margin and
# the lanes' 10 um halo lie 10 um of rows for the 168 west ports' buffers,
# diodes and hold cells, about 4,000 um2 against the column's 38,000.
set west_column 30.0
set lane_channel 20.0
set edge_margin 10.0
set region_utilisation 0.50
# The lanes' east pins, about 120 a lane, run north-south to the datapath at
# mid-height: the column beside the tables needs room for those tracks too.
set least_logic_width 300.0
set table_gap 40.0
set pin_side_halo 40.0
set side_halo 10.0

# Instance names of the two tables, as regular expressions.
set deadtime_pattern {dead}
set weight_pattern {weight}

# ROUTING
set signal_layers {Metal2 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set supply_layer TopMetal2

# SCAN
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains {clk_core {16 17 18} hclk {19}}
set scan_enable scan_en
set held_ports {scan_en test_mode}
set synchroniser_first_stage {stage1}

# PLACEMENT
set place_density 0.55
