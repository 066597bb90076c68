source $::env(FLOW_DIR)/common.tcl

load_design final

# HAND-OFF PARASITICS
# One session a corner, so the file holds that corner's extraction alone.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $::env(SPEF)
