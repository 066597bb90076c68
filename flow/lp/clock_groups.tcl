source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design final
set ::clock_tree_built 1
load_constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# GROUP OF A REGISTER
# The clock gate above the register, or none for a free register. The reset
# synchronisers hang below a branch of their own, whose last buffer the global-route
# stage names reset_clock.
proc clock_group {net} {
  set leaf ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [string map {.u_cell ""} [$inst getName]]
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      break
    }
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {[string match reset_clock* $leaf]} {
    return "reset synchronisers"
  }
  return free
}

# ARRIVALS
set arrivals [dict create]
foreach pin [register_clock_pins clk_core] {
  set group [clock_group [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
  foreach corner $corners {
    dict lappend arrivals [list $corner $group] [clock_arrival clk_core $pin $corner]
  }
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# REPORT
set out [open $::env(REPORT) w]
foreach corner $corners {
  set all {}
  set early {}
  dict for {key values} $arrivals {
    lassign $key group_corner group
    if {$group_corner ne $corner} {
      continue
    }
    lappend all {*}$values
    if {$group ne "reset synchronisers"} {
      lappend early {*}$values
    }
  }
  lassign [summary $all] count mean low high
  lassign [summary $early] - - early_low early_high
  puts $out [format "# final, %s corner: %d registers, mean %.3f ns, spread %.3f ns, %.3f ns without the reset synchronisers" \
    $corner $count $mean [expr {$high - $low}] [expr {$early_high - $early_low}]]
  puts $out [format "%-36s %6s %8s %8s %8s %8s" group count mean offset min max]
  dict for {key values} $arrivals {
    lassign $key group_corner group
    if {$group_corner ne $corner} {
      continue
    }
    lassign [summary $values] group_count group_mean group_low group_high
    puts $out [format "%-36s %6d %8.3f %+8.3f %8.3f %8.3f" $group $group_count $group_mean \
      [expr {$group_mean - $mean}] $group_low $group_high]
  }
  puts $out ""
}
close $out
puts [exec cat $::env(REPORT)]
