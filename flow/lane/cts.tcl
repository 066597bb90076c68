source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 4_place
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

# PORT BUFFERS

# Every port that switches meets a buffer of its own, so each copy of the lane
# shows the top the same pin load and drive. Constant ports and the clock are
# left out.
buffer_ports
detailed_placement

# SRAM CLOCK PINS

# The SRAMs are clocked early by branches of their own, so their clock pins stay
# off the register tree while it is built.
set sram_clock_pins {A_CLK B_CLK}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    foreach pin $sram_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}

# REGISTER TREE

# The kit's fanout limit of 8 binds the leaves. Without a bound on skew the
# builder would spend skew on setup, which the SRAM offsets already decide.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set roots [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"]
if {[llength $roots] != 1} {
  error "cts: the clock pin drives [llength $roots] pins, not the root of one tree"
}
set register_root [lindex $roots 0]

# CLOCK ENTRY

# One strong buffer at the pin takes the whole load, so the port sees one input
# and the branches below it do not pull each other's timing.
set entry [insert_buffer -buffer_cell sg13g2_buf_16 -net [$clock_net getName] \
  -location [list [expr {$port_x - 10.0}] $port_y] -buffer_name clock_entry -net_name clock_entry]
set entry_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $entry -filter "direction == output"]]]

# SRAM CLOCK BRANCHES

# Buffers stand every branch_spacing um along an L from the clock pin, first
# west at the pin's height and then north or south to the macro, clear of its
# keep-out. The first stands at the clock pin, so the port drives no long wire.
set branch_cell sg13g2_buf_16
set branch_spacing 450.0
set branch_heads {}
foreach sram $srams {
  set loads {}
  set pin_x 0.0
  foreach pin $sram_clock_pins {
    set iterm [$sram findITerm $pin]
    $iterm connect $entry_net
    lappend loads [get_pins [$sram getName]/$pin]
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $sram_clock_pins]}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set sram_box [$sram getBBox]
  if {$pin_y > ([$sram_box yMin] + [$sram_box yMax]) / 2.0 / $dbu} {
    set end_y [expr {$pin_y + $pin_side_halo + 4.0}]
  } else {
    set end_y [expr {$pin_y - $pin_side_halo - 4.0}]
  }
  set rise [expr {abs($port_y - $end_y)}]
  set length [expr {abs($port_x - $pin_x) + $rise}]
  set stages [expr {max(1, int(ceil($length / $branch_spacing)))}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
      set x $pin_x
      set y [expr {$end_y + ($port_y > $end_y ? $along : -$along)}]
    } else {
      set x [expr {min($pin_x + $along - $rise, $port_x - 10.0)}]
      set y $port_y
    }
    set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $loads -location [list $x $y] \
      -buffer_name sram_clock_buf -net_name sram_clock]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
  dict set branch_heads [$sram getName] [lindex $loads 0]
}
detailed_placement

# Port budgets follow the register mean from here on.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# OFFSETS

set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set offset_target 1.05
set offset_tolerance 0.02

# The register tree waits for the slowest branch, then each branch waits for
# the register mean less the offset, all at the slow corner.
set latest 0.0
foreach sram [dict keys $branch_heads] {
  set latest [expr {max($latest, [sram_arrival $sram])}]
}
set clock_pads [pad_clock $register_root [pin_location $register_root] [expr {$latest + $offset_target}] \
  {mean_clock_arrival clk_core slow}]
set register_mean [mean_clock_arrival clk_core slow]
dict for {sram head} $branch_heads {
  lappend clock_pads {*}[pad_clock $head [pin_location $head] [expr {$register_mean - $offset_target}] \
    [list sram_arrival $sram]]
}
detailed_placement
estimate_parasitics -placement

# Later repairs keep the branches and pads as built.
set branch_cells [get_cells -quiet sram_clock_buf*]
set_dont_touch [concat $entry $branch_cells $clock_pads]
puts [format "clock: %d branch buffers, %d pad cells, register mean %.3f ns at slow" \
  [llength $branch_cells] [llength $clock_pads] [mean_clock_arrival clk_core slow]]
save_stage 5_1_clock_tree
write_offset_table $results/reports/5_1_offsets.txt clk_core [macro_clock_pins $srams $sram_clock_pins] $corners

# SETUP REPAIR

repair_timing -setup -setup_margin 0.05
detailed_placement

# HOLD REPAIR

# Hold into the SRAMs needs a margin of 0.1 ns to survive extraction.
repair_hold 0.1

# DETAILED PLACEMENT

detailed_placement
check_placement
estimate_parasitics -placement
save_stage 5_cts
report_stage 5_cts
report_hold 5_cts
report_register_clock $results/reports/5_cts_clock.rpt clk_core $corners
write_offset_table $results/reports/5_cts_offsets.txt clk_core [macro_clock_pins $srams $sram_clock_pins] $corners
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -format end > $results/reports/5_cts_hold.rpt
