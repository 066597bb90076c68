source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 6_global_route
set ::clock_tree_built 1
load_constraints

# The global routes and their repairs, with the partitions' diodes, are the
# stage before's. The detailed route starts only where they left no setup or
# hold miss at either corner. The tables' offsets and the shift-mode hold of
# the crossings are set on the extracted wires in the next stage, as released.
estimate_parasitics -global_routing
foreach corner $corners {
  if {[worst_slack -max -scene $corner] < 0.0 || [worst_slack -min -scene $corner] < 0.0} {
    error "route: timing at the $corner corner misses on global routes, see 6_global_route.rpt"
  }
}

# ANTENNAS

repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $results/reports/6_3_antennas.rpt
check_placement

# DETAILED ROUTE

proc route_again {name} {
  global results signal_layers
  detailed_route -output_drc $results/reports/${name}_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] -verbose 1
  return [drc_markers $results/reports/${name}_drc.rpt]
}

set markers [route_again 6_1_detailed_route]
save_stage 6_1_detailed_route
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage 6_1_detailed_route
report_hold 6_1_detailed_route

# RESET SYNCHRONISER CLOCKS

# The clock trim of the next stage balances the hclk tree on the register mean
# of clk_core by its pads behind the clock mux, while the hclk synchronisers'
# branch hangs ahead of them, and would keep the tree's old wait. So a branch
# that lies less than the lead ahead of the clk_core register mean on the
# extracted wires, which both trees reach after the trim, is padded again. A
# branch further ahead is kept, since it gives the removal check more room.
set reset_clock_lead 0.25
set offset_tolerance 0.02
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# {name clock pin} of each synchroniser branch buffer.
set reset_branches {}
foreach inst [$block getInsts] {
  if {[regexp {^reset_clock[0-9]+$} [$inst getName]]} {
    set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
    set pin [lindex $loads 0]
    lappend reset_branches [list [$inst getName] [get_full_name [lindex [get_property [get_pins $pin] clocks] 0]] $pin]
  }
}

for {set round 1} {$round <= 2} {incr round} {
  set target [expr {[mean_clock_arrival clk_core slow] - $reset_clock_lead}]
  set late {}
  foreach item $reset_branches {
    lassign $item name clock_name pin
    set arrival [clock_arrival $clock_name $pin slow]
    puts [format "route: round %d, reset branch %s on %s at %.3f ns, target %.3f at slow" $round $name $clock_name $arrival $target]
    if {$arrival > $target + $offset_tolerance} {
      lappend late [list $name $clock_name $pin $arrival]
    }
  }
  if {[llength $late] == 0} {
    break
  }
  global_route -start_incremental
  estimate_parasitics -placement
  foreach item $late {
    lassign $item name clock_name pin extracted
    set measure [list clock_arrival $clock_name $pin slow]
    set goal [expr {[{*}$measure] + $target - $extracted}]
    set pads {}
    set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match reset_clock_pad* [[$driver getInst] getName]]} {
      lappend pads [[$driver getInst] getName]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    unset_dont_touch [get_cells [concat $name $pads]]
    if {[llength $pads] > 0} {
      remove_buffers [get_cells $pads]
      estimate_parasitics -placement
    }
    lassign [[$block findInst $name] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set pads [pad_clock [get_pins $name/A] $location $goal $measure reset_clock_pad]
    set_dont_touch [get_cells $name]
    if {[llength $pads] > 0} {
      set_dont_touch $pads
    }
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  set markers [route_again 6_2_reset_clock_$round]
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}
foreach item $reset_branches {
  lassign $item name clock_name pin
  puts [format "route: reset branch %s on %s at %.3f ns, register mean %.3f at slow" $name $clock_name \
    [clock_arrival $clock_name $pin slow] [mean_clock_arrival clk_core slow]]
}
save_stage 6_route
set antennas [check_antennas -report_file $results/reports/6_route_antennas.rpt]
report_stage 6_route
report_hold 6_route
set tables [lmap cell [get_cells -filter "ref_name == $sram_name" *] { sta::sta_to_db_inst $cell }]
write_offset_table $results/reports/6_route_offsets.txt clk_core [macro_clock_pins $tables {A_CLK B_CLK}] $corners
report_register_clock $results/reports/6_route_clock.rpt clk_core $corners
set channel [open $results/reports/6_route.rpt a]
puts $channel "router markers $markers, antenna violations $antennas"
close $channel
