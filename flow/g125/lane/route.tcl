source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 6_global_route
set ::clock_tree_built 1
load_constraints

# The global routes and their repairs are the stage before's. The detailed
# route starts only where they left no setup or hold miss at either corner.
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
set srams [lmap cell [get_cells -filter "ref_name == $sram_name" *] { sta::sta_to_db_inst $cell }]
write_offset_table $results/reports/6_1_detailed_route_offsets.txt clk_core [macro_clock_pins $srams {A_CLK B_CLK}] $corners

# CLOCK TRIM

# The SRAM branches were padded on placement estimates, and routing moves the
# register mean against them by up to 0.1 ns. Each branch whose offset lies
# outside the target's tolerance on the extracted wires is built again: the
# change it needs comes from the extracted wires, and is made on the
# estimates, which differ little for a cell. A branch that is clocked too late
# loses the buffer whose removal makes it earliest, and then waits with delay
# cells like any other.
set sram_clock_pins {A_CLK B_CLK}
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set offset_target 1.05
set offset_tolerance 0.02
set offset_limit 1.2
set entry_net [[[sta::sta_to_db_inst [lindex [get_cells clock_entry*] 0]] getFirstOutput] getNet]

# The cells from the clock entry down to an SRAM's clock pin, entry side first.
proc sram_branch {sram} {
  global entry_net sram_clock_pins
  set cells {}
  set net [[[[ord::get_db_block] findInst $sram] findITerm [lindex $sram_clock_pins 0]] getNet]
  while {$net ne $entry_net} {
    set inst [[$net getFirstOutput] getInst]
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

proc sram_offsets {} {
  global srams
  set mean [mean_clock_arrival clk_core slow]
  return [join [lmap sram $srams { format %.3f [expr {$mean - [sram_arrival [$sram getName]]}] }]]
}

# Takes a buffer out of a branch; returns what puts it back.
proc take_out {inst} {
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  remove_buffers [get_cells [$inst getName]]
  return [list $master [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] $loads]
}

proc put_back {saved} {
  lassign $saved master location loads
  return [insert_buffer -buffer_cell $master -load_pins $loads -location $location \
    -buffer_name sram_clock_buf -net_name sram_clock]
}

set clock_pads {}
for {set round 1} {$round <= 2} {incr round} {
  set register_mean [mean_clock_arrival clk_core slow]
  set trims {}
  foreach sram $srams {
    set name [$sram getName]
    set arrival [sram_arrival $name]
    dict set extracted $name $arrival
    if {abs($register_mean - $arrival - $offset_target) > $offset_tolerance} {
      lappend trims $name
    }
  }
  puts "route: round $round, offsets at slow [sram_offsets], branches to trim: [llength $trims]"
  if {[llength $trims] == 0} {
    break
  }
  global_route -start_incremental
  estimate_parasitics -placement
  foreach name $trims {
    set target [expr {[sram_arrival $name] + $register_mean - $offset_target - [dict get $extracted $name]}]
    set branch [sram_branch $name]
    unset_dont_touch [get_cells [lmap inst $branch { $inst getName }]]
    set pads [lmap inst $branch { expr {[string match clock_pad* [$inst getName]] ? [$inst getName] : [continue]} }]
    if {[llength $pads] > 0} {
      remove_buffers [get_cells $pads]
      estimate_parasitics -placement
    }
    if {[sram_arrival $name] > $target + $offset_tolerance && [llength [sram_branch $name]] > 1} {
      set best {}
      set current [sram_branch $name]
      foreach inst $current {
        set index [lsearch -exact $current $inst]
        set saved [take_out $inst]
        detailed_placement
        estimate_parasitics -placement
        set trial [sram_arrival $name]
        if {$best eq {} || $trial < [lindex $best 0]} {
          set best [list $trial $index]
        }
        put_back $saved
        detailed_placement
        estimate_parasitics -placement
      }
      # The trials put buffers back under new names, so the best is found
      # again by its place in the branch.
      if {$best ne {}} {
        set index [lindex $best 1]
        take_out [lindex [sram_branch $name] $index]
        detailed_placement
        estimate_parasitics -placement
        puts [format "route: %s loses a branch buffer, %.3f ns on estimates against a target of %.3f" \
          $name [lindex $best 0] $target]
      }
    }
    set head [get_pins [[lindex [sram_branch $name] 0] getName]/A]
    set fine_branch_cells [lmap inst [sram_branch $name] { $inst getName }]
    lappend clock_pads {*}[pad_clock $head [pin_location $head] $target [list sram_arrival $name]]
    set_dont_touch [get_cells [lmap inst [sram_branch $name] { $inst getName }]]
    unset fine_branch_cells
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  set markers [route_again 6_2_clock_trim_$round]
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}
foreach sram $srams {
  if {[mean_clock_arrival clk_core slow] - [sram_arrival [$sram getName]] > $offset_limit} {
    error "route: [$sram getName] is clocked more than $offset_limit ns ahead of the registers at slow"
  }
}
puts "route: offsets at slow after the trim [sram_offsets], [llength $clock_pads] pad cells, $markers router markers"

save_stage 6_route
set antennas [check_antennas -report_file $results/reports/6_route_antennas.rpt]

# The router's patches are saved ahead of the extraction, which drops them.
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage 6_route
report_hold 6_route
write_offset_table $results/reports/6_route_offsets.txt clk_core [macro_clock_pins $srams {A_CLK B_CLK}] $corners
set channel [open $results/reports/6_route.rpt a]
puts $channel "router markers $markers, antenna violations $antennas"
close $channel
