# LAYOUT COMPARISON

# Entries of some sections of a DEF file, as a dict of section, entry name and
# the entry's text with its lines joined.
proc def_sections {file sections} {
  if {![file readable $file]} {
    error "compare: missing input $file"
  }
  set found {}
  foreach section $sections {
    dict set found $section {}
  }
  set channel [open $file]
  set section ""
  set name ""
  set text ""
  set entries {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$section eq ""} {
      if {[regexp {^([A-Z]+) [0-9]+ ;$} $line -> word] && $word in $sections} {
        set section $word
        set entries {}
        set name ""
      }
      continue
    }
    if {$line eq "END $section"} {
      if {$name ne ""} {
        dict set entries $name $text
      }
      dict set found $section $entries
      set section ""
      continue
    }
    if {[string match "- *" $line]} {
      if {$name ne ""} {
        dict set entries $name $text
      }
      set name [lindex [split $line] 1]
      set text $line
    } else {
      append text " " $line
    }
  }
  close $channel
  if {$section ne ""} {
    error "compare: $file ends inside its $section section"
  }
  return $found
}

# Names of the entries that differ between two dicts, as {missing added changed}.
proc entry_differences {base trial {names {}}} {
  if {$names eq {}} {
    set names [lsort -unique [concat [dict keys $base] [dict keys $trial]]]
  }
  set missing {}
  set added {}
  set changed {}
  foreach name $names {
    if {![dict exists $trial $name]} {
      lappend missing $name
    } elseif {![dict exists $base $name]} {
      lappend added $name
    } elseif {[dict get $base $name] ne [dict get $trial $name]} {
      lappend changed $name
    }
  }
  return [list $missing $added $changed]
}

proc clock_net_names {nets} {
  set names {}
  dict for {name text} $nets {
    if {[string match "*+ USE CLOCK*" $text]} {
      lappend names $name
    }
  }
  return $names
}

# A metal-only change keeps every component (fill too) with its master, place,
# status and orientation, the pins and supply wiring, and each clock net with
# its connections and wiring exactly as in the base. Clock nets are those that
# the base marks as such, and any others named (the scan clock's ahead of the
# clock muxes). Any other difference stops the caller.
proc compare_layouts {base_def trial_def {other_clock_nets {}}} {
  set sections {COMPONENTS PINS SPECIALNETS NETS}
  set base [def_sections $base_def $sections]
  set trial [def_sections $trial_def $sections]
  set faults {}
  foreach section {COMPONENTS PINS SPECIALNETS} {
    if {[dict size [dict get $base $section]] == 0} {
      lappend faults "the base has no $section"
    }
    lassign [entry_differences [dict get $base $section] [dict get $trial $section]] missing added changed
    foreach {count kind} [list [llength $missing] missing [llength $added] added [llength $changed] changed] {
      if {$count > 0} {
        set list [set $kind]
        lappend faults "$section: $count $kind ([join [lrange $list 0 4] {, }][expr {$count > 5 ? ", ..." : ""}])"
      }
    }
  }

  set base_clocks [clock_net_names [dict get $base NETS]]
  set trial_clocks [clock_net_names [dict get $trial NETS]]
  if {[llength $base_clocks] == 0} {
    lappend faults "the base has no clock net"
  }
  set held [lsort -unique [concat $base_clocks $trial_clocks $other_clock_nets]]
  lassign [entry_differences [dict get $base NETS] [dict get $trial NETS] $held] missing added changed
  foreach name $trial_clocks {
    if {$name ni $base_clocks && $name ni $added} {
      lappend changed $name
    }
  }
  foreach {count kind} [list [llength $missing] missing [llength $added] added [llength $changed] changed] {
    if {$count > 0} {
      set list [set $kind]
      lappend faults "clock nets: $count $kind ([join [lrange $list 0 4] {, }][expr {$count > 5 ? ", ..." : ""}])"
    }
  }

  lassign [entry_differences [dict get $base NETS] [dict get $trial NETS]] missing added changed
  set rerouted [expr {[llength $added] + [llength $changed]}]
  if {[llength $faults] > 0} {
    error "compare: $trial_def differs from the base beyond metal: [join $faults {; }]"
  }
  puts [format "compare: %d components, %d pins, %d supply nets and %d clock nets as in the base; %d other nets new or changed" \
    [dict size [dict get $base COMPONENTS]] [dict size [dict get $base PINS]] [dict size [dict get $base SPECIALNETS]] \
    [llength $held] $rerouted]
}

# RUN ALONE
# Plain Tcl, so that the tests can run it on spoiled copies without the router.
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh compare.tcl BASE.def TRIAL.def ?CLOCK_NETS.txt?"
    exit 2
  }
  lassign $argv base_def trial_def list
  set names {}
  if {$list ne ""} {
    set channel [open $list]
    set names [split [string trim [read $channel]] \n]
    close $channel
  }
  if {[catch {compare_layouts $base_def $trial_def $names} message]} {
    puts $message
    exit 1
  }
}
