source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl
source $::env(FLOW_DIR)/top_eco/delta_ports.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
load_constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# BUDGETS OF THE ADDED LOGIC
# Its synthesis sees each port at the time that release 1.0's layout gives
# the register pin behind it at the slow corner: an input at its latest
# arrival, an output at its required time. The new quarter registers take
# the times of the whole-count register of the same bit.
#
# Every time is divided by 1.6. Synthesis's estimate of the delta's longest
# path read 18% short of the routed one in a first trial, and the delta's
# loads also slow the register outputs that it reads: at 1.3 the routed top
# kept 0.13 ns of setup slack, at 1.45 and 1.6 about 0.3 ns. A short path at
# the late end of a ripple loses only a few picoseconds to the scale.
set scale 1.6
set period [get_property [get_clocks clk_core] period]
set channel [open $::env(DELTA_SDC) w]
puts $channel [format "create_clock -name clk_core -period %.3f" [expr {$period / $scale}]]
foreach {port spec} $delta_ports {
  lassign $spec register first last offset side
  set register [string map {_quarters ""} $register]
  for {set bit $first} {$bit <= $last} {incr bit} {
    set flop [register_name $register [expr {$bit + $offset}]]
    if {$side eq "q"} {
      set pin [get_pins "[string map {[ \\[ ] \\]} $flop]/Q"]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      puts $channel [format "set_input_delay -clock clk_core %.3f \[get_ports {%s\[%d\]}\]" \
        [expr {$arrival / $scale}] $port $bit]
      continue
    }
    set pin [get_pins "[string map {[ \\[ ] \\]} $flop]/D"]
    set path [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0]
    if {$side eq "old"} {
      puts $channel [format "set_input_delay -clock clk_core %.3f \[get_ports {%s\[%d\]}\]" \
        [expr {[get_property $path arrival] / $scale}] $port $bit]
    } else {
      puts $channel [format "set_output_delay -clock clk_core %.3f \[get_ports {%s\[%d\]}\]" \
        [expr {($period - [get_property $path required]) / $scale}] $port $bit]
    }
  }
}
close $channel
puts "arrivals: [llength [dict keys $delta_ports]] ports of the added logic timed from [[ord::get_db_block] getName]"
