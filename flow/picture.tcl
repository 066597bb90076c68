set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# The image is drawn once the viewer has started.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
