source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 5_cts
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESET SYNCHRONISER CLOCKS

# In shift mode the reset pins reach the synchronisers with no flop between, and
# the removal check there wants their clock no later than the register mean, from
# which the pins' budget counts; the functional bound on the pins ignores the
# capture clock. So each synchroniser that a reset pin clears or feeds hangs on a
# branch of its own, one for each clock, taken from its tree upstream and padded
# to the mean less the lead.
set reset_clock_lead 0.25
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set offset_tolerance 0.02
estimate_parasitics -placement

set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match reset_port* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B D}} {
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      dict lappend branches [get_full_name [lindex [get_property $pin clocks] 0]] $pin
    }
  }
}

set reset_clock_cells {}
dict for {clock_name clock_pins} $branches {
  set target [expr {[mean_clock_arrival $clock_name slow] - $reset_clock_lead}]
  set before [clock_arrival $clock_name [lindex $clock_pins 0] slow]

  # Up the tree, cell by cell, to a net early enough for a branch buffer and its
  # pads, with a load to spare under the fanout limit of 8. A net driven by a
  # clock pad does not serve, since the clock trim after routing takes the pads
  # out and the branch would then lose their delay.
  set net [[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      error "route: no clock buffer upstream of [get_full_name [lindex $clock_pins 0]] early enough"
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "route: no clock buffer upstream of [get_full_name [lindex $clock_pins 0]] early enough"
    }
    set early [clock_arrival $clock_name [[$driver getInst] getName]/[[$driver getMTerm] getName] slow]
    if {$early < $target - 0.3 && [llength [$net getITerms]] < 8 && ![string match clock_pad* [[$driver getInst] getName]]} {
      break
    }
  }

  foreach pin $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  # The branch buffer stands by the upstream driver, so that the tree there sees
  # one short load and the buffer drives the wire to the synchronisers.
  set origin [$driver getInst]
  lassign [$origin getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set branch [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pins -location [list $x $y] \
    -buffer_name reset_clock -net_name reset_clock]
  set pads [pad_clock [get_pins -of_objects $branch -filter "direction == input"] [list $x $y] $target \
    [list clock_arrival $clock_name [lindex $clock_pins 0] slow] reset_clock_pad]
  lappend reset_clock_cells $branch {*}$pads
  detailed_placement
  estimate_parasitics -placement
  puts [format "route: %d synchronisers on %s from %s, clock %.3f ns before, %.3f after, register mean %.3f at slow" \
    [llength $clock_pins] $clock_name [$net getName] $before [clock_arrival $clock_name [lindex $clock_pins 0] slow] \
    [mean_clock_arrival $clock_name slow]]
}
set_dont_touch $reset_clock_cells

# PARTITION DIODES

set diodes [partition_diodes]
global_connect
detailed_placement
check_placement
puts "route: $diodes diodes at the partitions' pins and the gates they drive"

# GLOBAL ROUTE

# As released: Metal2 and Metal3 keep most of their tracks for the detailed
# router. An overflow stops the stage.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $results/reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_global_route
report_hold 6_1_global_route

# REPAIR ON GLOBAL ROUTES

# Cells that the repairs put behind a lane output get their diodes too.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_hold 0.1
set diodes [partition_diodes]
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/6_2_congestion.rpt
estimate_parasitics -global_routing
puts "route: $diodes diodes added after the repairs"
save_stage 6_global_route
write_verilog $results/6_global_route.v
report_stage 6_global_route
report_hold 6_global_route
set tables [lmap cell [get_cells -filter "ref_name == $sram_name" *] { sta::sta_to_db_inst $cell }]
write_offset_table $results/reports/6_global_route_offsets.txt clk_core [macro_clock_pins $tables {A_CLK B_CLK}] $corners
report_register_clock $results/reports/6_global_route_clock.rpt clk_core $corners
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $results/reports/6_global_route_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -format end > $results/reports/6_global_route_hold.rpt
