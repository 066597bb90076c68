# The typical corner is read for the views alone.
set liberty(typ) [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl

load_design 6_global_route

# Views for the top's placement and trees, written from the global routes before the
# lane is routed. As released, without the SDC's driving cells and with the lane's
# own clock tree, one corner a session.
set ::timing_views 1
set ::clock_tree_built 1
load_constraints
if {[llength $corners] != 1} {
  error "views: one corner a session, not '$corners'"
}

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route
estimate_parasitics -global_routing

set folder $results/early_views
file mkdir $folder
foreach corner $corners {
  write_timing_model -scene $corner -library_name ${design}_$corner $folder/${design}_$corner.lib
}
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
