set liberty(typ) [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
if {[info exists ::env(BLOCK_LIBS_TYP)]} {
  lappend liberty(typ) {*}$::env(BLOCK_LIBS_TYP)
}
source $::env(FLOW_DIR)/common.tcl

# A view loads its corner alone. With several corners in one session the fast
# view took the slow corner's clock-to-output, which hides hold misses above it.
if {[llength $corners] != 1} {
  error "views: one corner a session, not '$corners'"
}
set corner $corners
set mode $::env(MODE)
set view $::env(VIEW_OUT)

# CELL LIBRARY REVISION
set channel [open [lindex $liberty($corner) 0] r]
set head [read $channel 4000]
close $channel
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> revision]} {
  error "views: no revision in [lindex $liberty($corner) 0]"
}

# SESSION
# The mode's constraints without their driving cells, the routed tree, and the
# corner's hand-off parasitics. A top reads its lanes by their views of the mode.
load_design final
set ::timing_views 1
set ::clock_tree_built 1
load_constraints $::env(MODE_SDC)
read_spef $::env(SPEF)

# RESET BOUNDS
# The reset pins are asynchronous and bounded by a maximum delay to the registers
# with clock latency ignored. The model writer drops that bound and credits the
# capture clock's latency, so each pin's setup arcs read up to 2.8 ns optimistic.
# The arc that the bound asks for is taken from the block's own worst path,
# max delay less input delay less slack, and the written arc is raised to it at
# zero slew, the conditions of this session.
set reset_pins {}
if {[info exists ::env(RESET_PINS)]} {
  set reset_pins $::env(RESET_PINS)
}
set wanted [dict create]
set bounds [dict create]
foreach pin $reset_pins {
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set worst ""
      foreach path [find_timing_paths -${edge}_from [get_ports $pin] -to $clock -path_delay max \
          -group_path_count 100 -endpoint_path_count 1] {
        if {[get_ports -quiet [get_full_name [get_property $path endpoint]]] ne ""} {
          continue
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        continue
      }
      set endpoint [get_full_name [get_property $worst endpoint]]
      with_output_to_variable text {
        report_checks -${edge}_from [get_ports $pin] -to [get_pins $endpoint] -path_delay max -digits 6
      }
      if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay} $text -> bound]} {
        error "views: the path from $pin to $endpoint carries no maximum delay"
      }
      set start [get_property [lindex [get_property $worst points] 0] arrival]
      set arc [expr {$bound - $start - [get_property $worst slack]}]
      dict set wanted $pin [get_full_name $clock] $edge $arc
      dict set bounds $pin $bound
      puts [format "views: %s %s %s to %s, slack %.3f, arc %.3f ns" $pin [get_full_name $clock] $edge $endpoint \
        [get_property $worst slack] $arc]
    }
  }
  if {![dict exists $wanted $pin]} {
    error "views: no register path from $pin"
  }
}

# VIEW
file mkdir [file dirname $view]
set raw $view.raw
write_timing_model -scene $corner -library_name ${design}_${mode}_$corner $raw

set channel [open $raw r]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $raw

# Zero-slew index of each table template.
set starts [dict create]
set template ""
foreach line $lines {
  if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {$template ne "" && [regexp {index_([12])\("([-0-9.e]+)} $line -> axis first]} {
    dict set starts $template $axis $first
  }
}

set out {}
set pin ""
set related ""
set type ""
set table ""
set raised [dict create]
foreach line $lines {
  if {[llength $out] == 1} {
    lappend out "/* Cell library sg13g2_stdcell revision $revision, $mode mode, $corner corner, parasitics [file tail $::env(SPEF)]. */"
  }
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    lappend out $line
    if {[dict exists $bounds $pin]} {
      lappend out [format "      /* Asynchronous reset, synchronised inside the block. Its setup arcs carry the bound of the hand-off constraints, a maximum delay of %.3f ns to the registers with clock latency ignored, and count no clock latency. */" [dict get $bounds $pin]]
    }
    continue
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
    set table ""
    if {$type eq "setup_rising" && [dict exists $wanted $pin $related $edge]} {
      if {[dict get $starts $template 1] != 0 || [dict get $starts $template 2] != 0} {
        error "views: table $template of $pin does not start at zero slew"
      }
      set table [list $pin $related $edge]
      set delta ""
    }
    lappend out $line
    continue
  }
  if {$table ne "" && [regexp {"} $line]} {
    set numbers [regexp -all -inline {[-0-9.e]+} [lindex [split $line \"] 1]]
    if {$delta eq ""} {
      set delta [expr {max(0.0, [dict get $wanted {*}$table] - [lindex $numbers 0])}]
      dict set raised {*}$table $delta
      set first_row $numbers
    }
    # Rows follow the clock's transition, which changes only the latency that the
    # bound ignores, so each row takes the zero-transition row.
    set numbers $first_row
    set shifted {}
    foreach number $numbers {
      lappend shifted [format %.5f [expr {$number + $delta}]]
    }
    set line [regsub {"[^"]*"} $line "\"[join $shifted ,]\""]
    if {[string match {*);*} $line]} {
      set table ""
    }
  }
  lappend out $line
}

foreach pin $reset_pins {
  foreach {clock edges} [dict get $wanted $pin] {
    foreach {edge arc} $edges {
      if {![dict exists $raised $pin $clock $edge]} {
        error "views: no $edge setup arc of $pin against $clock in the written view"
      }
      puts [format "views: %s %s %s setup arc raised by %.3f ns" $pin $clock $edge [dict get $raised $pin $clock $edge]]
    }
  }
}

set channel [open $view w]
puts $channel [join $out \n]
close $channel
puts "views: $view, cell library revision $revision"
