# The typical corner is read for the views alone, with the lane's own view of it.
set liberty(typ) [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  {*}$::env(BLOCK_LIBS_TYP)]
source $::env(FLOW_DIR)/common.tcl

load_design final

# The views take the functional constraints without their driving cells, and the
# top's routed tree. The lanes inside are timed by their own views.
set ::timing_views 1
set ::clock_tree_built 1
load_constraints

# PARASITICS
# The corner's hand-off SPEF, so the view and the SPEF of each corner agree.
if {[llength $corners] != 1} {
  error "views: one corner a session, not '$corners'"
}
read_spef $::env(SPEF)

# VIEWS
file mkdir $results/views
write_timing_model -scene $corners -library_name ${design}_$corners $results/views/${design}_$corners.lib
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
