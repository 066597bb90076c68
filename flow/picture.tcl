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

# A close-up frames the instances that PICTURE_HIGHLIGHT matches, with a margin,
# and shows them highlighted among the cells, without the wiring.
set area {}
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_HIGHLIGHT) [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "picture: no instance matches $::env(PICTURE_HIGHLIGHT)"
  }
  set margin [expr {20 * $dbu}]
  set area [list \
    [expr {double([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin) / $dbu}]]
}

# The image is drawn once the viewer has started.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  if {[llength $area] > 0} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
      gui::set_display_controls "Layers/$layer" visible false
    }
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
  } else {
    # Marked cells stand out only without the signal wiring over them.
    if {[info exists ::env(PICTURE_MARK)]} {
      gui::set_display_controls "Nets/Signal" visible false
      select -type Inst -name $::env(PICTURE_MARK) -highlight 2
    }
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
  }
} false
