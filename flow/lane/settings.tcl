# FLOORPLAN
set utilisation 0.52
set aspect_ratio 1.6
set core_margin 10.0
set pin_side_halo 40.0
set side_halo 10.0

# Instance names of the three macros, as regular expressions.
set fifo_pattern {fifo}
set bank0_pattern {bank_?0}
set bank1_pattern {bank_?1}

# ROUTING
set signal_layers {Metal2 Metal5}
set pin_layer_horizontal Metal3
set pin_spacing 2.1
set supply_layer TopMetal1

# SCAN
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains {clk_core {0 1 2 3}}
set scan_enable scan_en
set held_ports {scan_en test_mode}
set synchroniser_first_stage {stage1}

# PLACEMENT
set place_density 0.60
