# LIBRARIES

set_thread_count 4
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist

# Corners carry the names of the parasitics files that sign-off writes.
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C

# Cell Liberty: the platform's copy, which sign-off reads, or the kit's own,
# a later revision. The SRAM's views are the kit's either way.
set cell_library platform
if {[info exists ::env(CELL_LIBRARY)] && $::env(CELL_LIBRARY) ne ""} {
  set cell_library $::env(CELL_LIBRARY)
}
switch $cell_library {
  platform { set cell_lib_dir $platform/lib }
  kit { set cell_lib_dir $::env(KIT_CELL_LIB_DIR) }
  default { error "unknown cell library '$cell_library' (platform or kit)" }
}
set liberty(slow) [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib]
set liberty(fast) [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_name}_fast_1p32V_m55C.lib]

# The timer keeps no revision, so it is read from the library group's header.
proc liberty_revision {file} {
  set channel [open $file]
  set revision unknown
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(} $line]} {
      break
    }
    if {[regexp {^\s*revision\s*:\s*"?(?:\$Revision:)?\s*([^"$;]*?)\s*\$?"?\s*;} $line -> revision]} {
      break
    }
  }
  close $channel
  return $revision
}

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty($corner) {
    if {![file readable $lib]} {
      error "missing input $lib"
    }
    read_liberty -corner $corner $lib
  }
  set cell_lib [lindex $liberty($corner) 0]
  puts "cell library $cell_library revision [liberty_revision $cell_lib] $corner $cell_lib"
}

# NETLISTS

# The lanes are read as netlists, never as their timing views, so the top links
# through them and every register of both levels is timed.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_name.lef
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    error "missing input $netlist"
  }
  read_verilog $netlist
}
link_design -hier $::env(DESIGN)

# PARASITICS

# Pairs of instance and sign-off folder; "-" stands for the top itself.
foreach {instance folder} $::env(PARASITICS) {
  foreach corner $corners {
    set spef $folder/$corner_name($corner).spef
    if {![file readable $spef]} {
      error "missing input $spef"
    }
    if {$instance eq "-"} {
      read_spef -corner $corner $spef
    } else {
      read_spef -corner $corner -path $instance $spef
    }
  }
}

# Drivers whose nets are read from no file, or only in part, that reach a load.
# Unused SRAM outputs and reserved input bits drive nothing and are left out.
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set count 0
  set partial ""
  foreach line [split $text \n] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partial]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$partial ne ""} {
      incr count
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr count
    }
  }
  return $count
}

# CONSTRAINTS

set mode $::env(MODE)
set sdc $::env(SDC_DIR)/$::env(DESIGN).$mode.sdc
if {![file readable $sdc]} {
  error "missing input $sdc"
}
set ::clock_tree_built 1
read_sdc $sdc
