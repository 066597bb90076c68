set liberty(typ) {}
source $::env(FLOW_DIR)/common.tcl
source [file dirname [info script]]/ports.tcl

# The routed top with the lanes by their views, as sign-off times it.
load_design final
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::timing_views 0
foreach sdc $::env(SDCS) {
  load_constraints $sdc
}
read_spef $::env(SPEF)

report_port_slacks $::env(LABEL) $::env(MODE) $corners
