set handoff $::env(HANDOFF)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNERS)
set here [file dirname [info script]]

# VIEWS
# The kit's cells are read for the ports' driving cell alone; the block is its abstract
# and its Liberty of the mode and corner.
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set cell_liberty [dict create \
  slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $cells/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib]
define_corners $corner
read_liberty -corner $corner [dict get $cell_liberty $corner]
read_liberty -corner $corner $::env(LIBERTY_DIR)/dsc_top_${mode}_$corner.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $handoff/dsc_top/dsc_top.lef
read_verilog $here/dsc_chip.v
link_design dsc_chip

# CONSTRAINTS
read_sdc $::env(SDC_DIR)/dsc_top.$mode.$corner.sdc

# CHECKS
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  puts [string trim $unconstrained]
  error "view: unconstrained endpoints in $mode at the $corner corner"
}
set paths [llength [find_timing_paths -path_delay min_max -scenes $corner -group_path_count 100000 -endpoint_path_count 1]]
puts "view: $mode $corner, every endpoint constrained, $paths timed endpoint paths"

source $here/ports.tcl
report_port_slacks view $mode $corner
