source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

# Each clock gate's enable path and gating slack, its lead on the register mean,
# and the registers and leaf buffers below it, on a stage's database in one mode
# at one corner, with parasitics as the path groups take them.
set stage $::env(STAGE)
set mode $::env(MODE)
if {[llength $corners] != 1} {
  error "gates: one corner a session, not '$corners'"
}
set corner [lindex $corners 0]
load_design $stage
set ::clock_tree_built 1
load_constraints $::env(MODE_SDC)
if {[string match *global* $stage]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

# BELOW A GATE

# Registers and clock buffers in the gate's fanout cone, down to the clock pins.
proc gated_loads {net} {
  set registers 0
  set buffers 0
  set leaves 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr registers
        set drives_register 1
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            incr buffers
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$drives_register} {
      incr leaves
    }
  }
  return [list $registers $buffers $leaves]
}

# In shift mode clk_scan drives every tree.
set clock [expr {$mode eq "shift" ? "clk_scan" : "clk_core"}]
set register_mean [mean_clock_arrival $clock $corner]
set out $results/reports/gates_${stage}_${mode}_${corner}.txt
set channel [open $out w]
puts $channel "# $stage, mode $mode, $corner corner, register mean [format %.3f $register_mean] ns"
puts $channel [format "%-44s %5s %5s %6s %6s %7s %7s  %s" gate regs bufs leaves lead setup hold "enable from"]
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  lassign [gated_loads [[$inst findITerm GCLK] getNet]] registers buffers leaves
  set lead [expr {$register_mean - [clock_arrival $clock $name/CLK $corner]}]
  set setup [find_timing_paths -path_delay max -scenes $corner -to [get_pins $name/GATE]]
  set hold [find_timing_paths -path_delay min -scenes $corner -to [get_pins $name/GATE]]
  set from "-"
  set setup_slack "-"
  set hold_slack "-"
  if {[llength $setup] > 0} {
    set setup_slack [format %.3f [get_property [lindex $setup 0] slack]]
    set from [get_full_name [get_property [lindex $setup 0] startpoint]]
  }
  if {[llength $hold] > 0} {
    set hold_slack [format %.3f [get_property [lindex $hold 0] slack]]
  }
  puts $channel [format "%-44s %5d %5d %6d %6.3f %7s %7s  %s" [string map {.u_cell ""} $name] $registers $buffers \
    $leaves $lead $setup_slack $hold_slack $from]
}
close $channel
puts [exec cat $out]
