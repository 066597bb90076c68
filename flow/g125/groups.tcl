source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# Worst setup and hold path of each group of one mode and corner, on a stage's
# database with parasitics from its placement, its global routes or, once routed,
# its extraction. One corner a session, as sign-off times them.
set stage $::env(STAGE)
set mode $::env(MODE)
if {[llength $corners] != 1} {
  error "groups: one corner a session, not '$corners'"
}
set corner [lindex $corners 0]
load_design $stage
if {[string match 4_* $stage]} {
  load_constraints $::env(MODE_SDC)
  estimate_parasitics -placement
} elseif {![string match *global* $stage]} {
  set ::clock_tree_built 1
  load_constraints $::env(MODE_SDC)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  set ::clock_tree_built 1
  load_constraints $::env(MODE_SDC)
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route
  estimate_parasitics -global_routing
}

# GROUPS

set srams [get_cells -quiet -filter "ref_name == $sram_name" *]
set sram_outputs [get_pins -quiet -of_objects $srams -filter "direction == output"]
set sram_inputs {}
foreach pin [get_pins -quiet -of_objects $srams -filter "direction == input"] {
  if {[regexp {_(ADDR|DIN|BM|MEN|WEN|REN)} [get_property $pin lib_pin_name]]} {
    lappend sram_inputs $pin
  }
}
set reset_ports [get_ports -quiet {core_rst_n hresetn}]
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {core_rst_n hresetn clk_core hclk clk_scan}} {
    lappend data_inputs $port
  }
}

# Registers of a unit, and their data pins, the SRAMs left out.
proc unit_registers {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[get_property $cell is_sequential] && [get_property $cell ref_name] ne $::sram_name} {
      lappend found $cell
    }
  }
  return $found
}
proc data_pins {cells} {
  set found {}
  foreach cell $cells {
    lappend found {*}[get_pins -quiet [get_full_name $cell]/D]
  }
  return $found
}
set counter_registers [unit_registers u_counter.*]

set groups [dict create \
  "SRAM read" [list -through $sram_outputs] \
  "SRAM write" [list -to $sram_inputs] \
  "counter loop" [list -from $counter_registers -to [data_pins $counter_registers]] \
  "window match" [list -to [data_pins [unit_registers u_window.*]]] \
  "weight stage" [list -to [data_pins [unit_registers u_pixel_path.weighted_*]]] \
  "reset pins" [list -from $reset_ports] \
  "input ports" [list -from $data_inputs] \
  "output ports" [list -to [all_outputs]] \
  "all paths" {}]

proc worst {side options corner} {
  foreach {key value} $options {
    if {[llength $value] == 0} {
      return "-"
    }
  }
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 {*}$options]
  if {[llength $paths] == 0} {
    return "-"
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  return [format "%.3f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out $results/reports/groups_${stage}_${mode}_${corner}.txt
set channel [open $out w]
puts $channel "# $stage, mode $mode, $corner corner"
dict for {name options} $groups {
  puts $channel [format "%-13s setup %s" $name [worst max $options $corner]]
  puts $channel [format "%-13s hold  %s" $name [worst min $options $corner]]
}
close $channel
puts [exec cat $out]

# The worst path of each group in full, for reading.
set channel [open $results/reports/groups_${stage}_${mode}_${corner}_paths.txt w]
close $channel
dict for {name options} $groups {
  if {[worst max $options $corner] ne "-"} {
    report_checks -path_delay max -scenes $corner -fields {fanout capacitance slew} {*}$options \
      >> $results/reports/groups_${stage}_${mode}_${corner}_paths.txt
  }
}
