source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 6_patch
set ::clock_tree_built 1

# MODES

set_mode func
load_constraints
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty $liberty($corner)
}
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func
set scenes [concat $corners [lmap corner $corners { string cat shift_ $corner }]]
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules -for_timing

# MISSES

# The same floors as release 1.0's last repair. The clock trees are left as
# they are, so a miss is mended on data paths alone.
set hold_floor 0.05
set setup_missed 0
set hold_missed 0
foreach scene $scenes {
  puts [format "repair: %-10s setup worst slack %.3f, hold worst slack %.3f" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  if {[worst_slack -max -scene $scene] < 0.0} {
    set setup_missed 1
  }
  if {[hold_missed $scene $hold_floor]} {
    set hold_missed 1
  }
}
set markers [drc_markers $results/reports/6_patch_drc.rpt]
puts "repair: setup missed $setup_missed, hold under $hold_floor ns $hold_missed, router markers $markers"

# REPAIR ROUND

if {$setup_missed || $hold_missed} {
  remove_fillers
  global_route -start_incremental
  if {$setup_missed} {
    repair_timing -setup -setup_margin 0.02
  }
  if {$hold_missed} {
    repair_hold [expr {$hold_floor + 0.05}]
  }
  global_connect
  detailed_placement
  check_placement
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 20
}
if {$setup_missed || $hold_missed || $markers > 0} {
  detailed_route -output_drc $results/reports/7_eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
  set markers [drc_markers $results/reports/7_eco_drc.rpt]
}

save_stage 7_eco
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage 7_eco
report_hold 7_eco
set channel [open $results/reports/7_eco.rpt a]
foreach scene [lrange $scenes [llength $corners] end] {
  puts $channel [format "%-10s setup worst slack %.3f, hold worst slack %.3f" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $channel "router markers $markers"
close $channel
