# The typical corner is read for the views alone.
set liberty(typ) [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
source $::env(FLOW_DIR)/common.tcl

load_design final

# The views are written without the SDC's driving cells, which would be
# counted into every arc of the model. They carry the lane's own clock tree,
# which the top's tree allows for.
set ::timing_views 1
set ::clock_tree_built 1
load_constraints
file mkdir $results/views

# PARASITICS
# The corner's hand-off SPEF, so the view and the SPEF of each corner agree.
if {[llength $corners] != 1} {
  error "views: one corner a session, not '$corners'"
}
read_spef $::env(SPEF)

foreach corner $corners {
  write_timing_model -scene $corner -library_name ${design}_$corner $results/views/${design}_$corner.lib
}
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
