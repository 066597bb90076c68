source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/stages.tcl

load_design 4_place
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_location {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The cell whose input the port drives, such as a clock mux.
proc port_load {name} {
  set iterms [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "cts: port $name drives [llength $iterms] pins, not one clock mux"
  }
  return [[lindex $iterms 0] getInst]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "cts: [$inst getName] drives no net"
}

# CLOCK SOURCES

# Each clock mux stands beside its port, so that the core tree starts at the
# east-centre port, in the gap between the tables, and not among its loads
# where the placer put the mux. A port east of a table gets its mux where the
# rows begin.
set core_mux [port_load clk_core]
set bus_mux [port_load hclk]
foreach {mux port} [list $core_mux clk_core $bus_mux hclk] {
  lassign [port_location $port] x y
  $mux setLocation [expr {round(($x - 40.0) * $dbu)}] [expr {round($y * $dbu)}]
  $mux setPlacementStatus PLACED
}

# Each clock port meets a buffer of its own beside its pin, as the data ports do.
set clock_ports {clk_core hclk clk_scan}
set port_buffers {}
foreach name $clock_ports {
  lassign [port_location $name] x y
  lappend port_buffers [insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location [list [expr {$x - 20.0}] $y] \
    -buffer_name clock_port -net_name clock_port]
}
detailed_placement

# The tree builder would draw the muxes and port buffers towards the middle of
# their loads, so they stay where they stand.
foreach inst [concat [list $core_mux $bus_mux] [lmap buffer $port_buffers { sta::sta_to_db_inst $buffer }]] {
  $inst setPlacementStatus FIRM
}

# TABLE CLOCK PINS

# The tables are clocked early by branches of their own, so their clock pins
# stay off the register tree while it is built. The partitions stay on it, and
# the tree builder counts their internal latency from their timing views.
set core_net [output_net $core_mux]
set sram_clock_pins {A_CLK B_CLK}
set tables {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $sram_name} {
    if {[lsearch $tables $inst] < 0} {
      lappend tables $inst
    }
    $iterm disconnect
  }
}
if {[llength $tables] != 2} {
  error "cts: [llength $tables] tables on the core clock, not 2"
}

# REGISTER TREES

# The kit's fanout limit of 8 binds the leaves. Without a bound on skew the
# builder would spend skew on setup, which the table offsets already decide.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -no_gate_clones \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach mux [list $core_mux $bus_mux] {
  foreach iterm [[output_net $mux] getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf* [[$iterm getInst] getName]]} {
      error "cts: [$mux getName] drives [[$iterm getInst] getName] outside its tree"
    }
  }
}

# The builder may leave a small clock without a tree: every register must hang
# below a buffer of one, or below a clock gate that drives no more than a leaf.
set clock_gate_cells {sg13g2_slgcp_1}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  if {[string match clkbuf* [$driver_inst getName]]} {
    continue
  }
  if {[lsearch -exact $clock_gate_cells [[$driver_inst getMaster] getName]] >= 0 && [llength [$net getITerms]] <= 9} {
    continue
  }
  error "cts: [get_full_name $pin] is driven by [$driver_inst getName], outside a tree"
}

# CLOCK ENTRY

# One strong buffer behind the core clock mux takes the register tree and the
# table branches, so that the branches do not pull each other's timing.
lassign [pin_location [get_pins [$core_mux getName]/X]] entry_x entry_y
set entry_x [expr {$entry_x - 12.0}]
set entry [insert_buffer -buffer_cell sg13g2_buf_16 -net [$core_net getName] -location [list $entry_x $entry_y] \
  -buffer_name clock_entry -net_name clock_entry]
set entry_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $entry -filter "direction == output"]]]
detailed_placement

# Port budgets follow the register mean from here on.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# PARTITION PORTS

# The tree builder balances the lanes' internal latency against the registers
# at the slow corner. The west ports' hold both ways is left to hold repair,
# which has the west rows for its cells, so the register side is not delayed
# for it.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set clock_pads {}
lassign [partition_port_hold fast] hold_in hold_out
puts [format "clock: partition port hold at fast %.3f in and %.3f out" $hold_in $hold_out]

# BUS TREE

# In shift mode clk_scan drives both trees, and the paths between the two
# domains and to the bus ports hold only if the hclk tree arrives with the core
# tree. The hclk tree waits behind delay cells, in front of an entry buffer of
# its own, for the core register mean at the slow corner.
set bus_net [output_net $bus_mux]
lassign [pin_location [get_pins [$bus_mux getName]/X]] x y
set bus_entry [insert_buffer -buffer_cell sg13g2_buf_16 -net [$bus_net getName] -location [list [expr {$x - 12.0}] $y] \
  -buffer_name bus_clock_entry -net_name bus_clock_entry]
detailed_placement
estimate_parasitics -placement
set bus_head [get_pins -of_objects $bus_entry -filter "direction == input"]
set offset_tolerance 0.04
lappend clock_pads {*}[pad_clock $bus_head [pin_location $bus_head] [mean_clock_arrival clk_core slow] \
  {mean_clock_arrival hclk slow} clock_pad_bus]
puts [format "clock: hclk register mean %.3f ns at slow, clk_core %.3f" \
  [mean_clock_arrival hclk slow] [mean_clock_arrival clk_core slow]]

# TABLE CLOCK BRANCHES

# Buffers stand every branch_spacing um along an L from the entry, first west
# at the entry's height and then north or south to a point in front of the
# table's pins, clear of its keep-out.
set branch_cell sg13g2_buf_16
set branch_spacing 450.0
set branch_heads {}
foreach table $tables {
  set loads {}
  set pin_x 0.0
  set pin_y 0.0
  foreach pin $sram_clock_pins {
    set iterm [$table findITerm $pin]
    $iterm connect $entry_net
    lappend loads [get_pins [$table getName]/$pin]
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $sram_clock_pins]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $sram_clock_pins]}]
  }

  # The pins face the nearest side of the turned macro.
  set box [$table getBBox]
  set sides [list \
    [list [expr {$pin_x - [$box xMin] / double($dbu)}] -1 0] \
    [list [expr {[$box xMax] / double($dbu) - $pin_x}] 1 0] \
    [list [expr {$pin_y - [$box yMin] / double($dbu)}] 0 -1] \
    [list [expr {[$box yMax] / double($dbu) - $pin_y}] 0 1]]
  lassign [lindex [lsort -real -index 0 $sides] 0] gap step_x step_y
  set end_x [expr {$pin_x + $step_x * ($pin_side_halo + 4.0)}]
  set end_y [expr {$pin_y + $step_y * ($pin_side_halo + 4.0)}]

  set rise [expr {abs($entry_y - $end_y)}]
  set length [expr {abs($entry_x - $end_x) + $rise}]
  set stages [expr {max(1, int(ceil($length / $branch_spacing)))}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
      set x $end_x
      set y [expr {$end_y + ($entry_y > $end_y ? $along : -$along)}]
    } else {
      set x [expr {$end_x + ($entry_x > $end_x ? 1 : -1) * ($along - $rise)}]
      set x [expr {$entry_x > $end_x ? min($x, $entry_x - 10.0) : max($x, $entry_x + 10.0)}]
      set y $entry_y
    }
    set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $loads -location [list $x $y] \
      -buffer_name sram_clock_buf -net_name sram_clock]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
  dict set branch_heads [$table getName] [lindex $loads 0]
}
detailed_placement
estimate_parasitics -placement

# OFFSETS

# Each table branch waits for the register mean less the offset, at the slow
# corner. The tree is the later of the two by far, so only the branches get
# delay cells. These come in steps of about 0.1 ns at the slow corner, so the
# offset is held to 0.04 ns either side. The target sits 0.1 ns under the
# plan's 1.05 ns, because sign-off's slow-corner wires slow the deep register
# tree by about 0.13 ns more than the short table branches, which took the
# tables to 1.20 ns at sign-off with a 1.05 ns target.
set offset_target 0.95
set offset_tolerance 0.04
set offset_limit 1.2
set register_mean [mean_clock_arrival clk_core slow]
dict for {table head} $branch_heads {
  lappend clock_pads {*}[pad_clock $head [pin_location $head] [expr {$register_mean - $offset_target}] \
    [list sram_arrival $table]]
}
detailed_placement
estimate_parasitics -placement

set register_mean [mean_clock_arrival clk_core slow]
dict for {table head} $branch_heads {
  set offset [expr {$register_mean - [sram_arrival $table]}]
  if {$offset < $offset_target - 2 * $offset_tolerance || $offset > $offset_limit} {
    error [format "cts: %s is clocked %.3f ns ahead of the registers at slow, not %.2f" $table $offset $offset_target]
  }
}

# Later repairs keep the sources, branches and pads as built.
set branch_cells [get_cells -quiet sram_clock_buf*]
set_dont_touch [concat $port_buffers $entry $bus_entry $branch_cells $clock_pads]
puts [format "clock: %d branch buffers, %d pad cells, register mean %.3f ns at slow" \
  [llength $branch_cells] [llength $clock_pads] $register_mean]
save_stage 5_1_clock_tree
report_register_clock $results/reports/5_1_clock.rpt clk_core $corners
report_partition_clock $results/reports/5_1_partitions.rpt clk_core $corners
write_offset_table $results/reports/5_1_offsets.txt clk_core [macro_clock_pins $tables $sram_clock_pins] $corners

# SETUP REPAIR

repair_timing -setup -setup_margin 0.05
detailed_placement

# HOLD REPAIR

# Hold into the tables needs a margin of 0.1 ns to survive extraction.
repair_hold 0.1

# DETAILED PLACEMENT

detailed_placement
check_placement
estimate_parasitics -placement
save_stage 5_cts
report_stage 5_cts
report_hold 5_cts
report_register_clock $results/reports/5_cts_clock.rpt clk_core $corners
report_partition_clock $results/reports/5_cts_partitions.rpt clk_core $corners
write_offset_table $results/reports/5_cts_offsets.txt clk_core [macro_clock_pins $tables $sram_clock_pins] $corners
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -format end > $results/reports/5_cts_hold.rpt
