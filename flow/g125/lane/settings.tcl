source [file dirname $::env(FLOW_DIR)]/lane/settings.tcl

# FLOORPLAN
# Die, core, pins and macro places come from release 1.0's layout of the level.
set reference_def $::env(REFERENCE_DEF)
