source [file dirname [info script]]/ports.tcl

set handoff $::env(HANDOFF)
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(MODE)
set corner $::env(CORNERS)
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist

# LIBRARIES
# The kit's own Liberty, which the flow and the views were timed with.
set corner_name [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_name $corner].lib
read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram_name}_[dict get $sram_corner $corner].lib

# NETLISTS
# The lanes are read as netlists, so the top links through them and every register of
# both levels is timed.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_name.lef
read_verilog $handoff/dsc_top/dsc_top.v
read_verilog $handoff/dsc_lane/dsc_lane.v
link_design -hier dsc_top

# PARASITICS
set spef [dict get $corner_name $corner].spef
read_spef $handoff/dsc_top/parasitics/$spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $handoff/dsc_lane/parasitics/$spef
}

# CONSTRAINTS
read_sdc $::env(SDC)

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  puts [string trim $unconstrained]
  error "flat: unconstrained endpoints in $mode at the $corner corner"
}
report_port_slacks flat $mode $corner
