# LIBRARIES AND CORNERS

set_thread_count 4
set started [clock seconds]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
file mkdir $results/reports

# The platform's technology and cell LEFs, which sign-off reads too; the
# kit's name the generated vias otherwise.
set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set cell_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_name.lef

set liberty(slow) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib]
set liberty(fast) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_name}_fast_1p32V_m55C.lib]

# The top also reads the lane's abstract and its timing view of each corner.
set block_lefs {}
if {[info exists ::env(BLOCK_LEFS)]} {
  set block_lefs $::env(BLOCK_LEFS)
  lappend liberty(slow) {*}$::env(BLOCK_LIBS_SLOW)
  lappend liberty(fast) {*}$::env(BLOCK_LIBS_FAST)
}

# A view of one corner is written in a session that loads that corner alone.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

# SESSION

# Reads the netlist for the first stage, else the database of an earlier stage.
proc load_design {from} {
  global tech_lef cell_lef sram_lef block_lefs design results
  if {$from eq "netlist"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lef $block_lefs {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $design
  } else {
    read_db $results/$from.odb
  }
}

proc load_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc report_stage {name} {
  global results corners
  set report $results/reports/$name.rpt
  set channel [open $report w]
  puts $channel "stage $name"
  foreach corner $corners {
    puts $channel [format "%-5s setup worst slack %.3f tns %.3f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
  }
  close $channel
  with_output_to_variable area { report_design_area }
  set channel [open $report a]
  puts $channel [string trim $area]
  puts $channel "instances [llength [get_cells *]]"
  puts $channel "run time [expr {[clock seconds] - $::started}] s"
  close $channel
  puts [exec cat $report]
}

# STAGE CHECKS

# Stops the stage on an unconstrained endpoint, an illegal macro or a
# supply pin that no grid reaches.
proc check_placed {} {
  set block [ord::get_db_block]
  set faults {}

  with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
  if {[string trim $unconstrained] ne ""} {
    lappend faults [string trim $unconstrained]
  }

  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "macro [$inst getName] leaves the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    lappend faults "$unconnected supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "supply net $net: $message"
    }
  }

  if {[llength $faults] > 0} {
    error "check: [join $faults {; }]"
  }
  puts "check: constraints reach every endpoint, macros legal, every supply pin on its grid"
}
