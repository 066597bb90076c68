set liberty(typ) [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
if {[info exists ::env(BLOCK_LIBS_TYP)]} {
  lappend liberty(typ) {*}$::env(BLOCK_LIBS_TYP)
}
source $::env(FLOW_DIR)/common.tcl

if {[llength $corners] != 1} {
  error "handoff sdc: one corner a session, not '$corners'"
}
set corner $corners
set source_sdc $::env(MODE_SDC)
set spef $::env(SPEF)

# SESSION
# The routed design with the corner's hand-off parasitics and the source
# constraints as sign-off reads them: tree built, drivers on the ports. The
# parasitics are read first, since the source measures the clock arrivals while
# it is read, and again after it, because its port loads come later.
load_design final
read_spef $spef
set ::clock_tree_built 1
set ::timing_views 0
load_constraints $source_sdc
read_spef $spef

# CLOCK ARRIVALS

# {early late} arrival of the clock's rising edge at a register clock pin.
proc rise_arrivals {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "handoff sdc: no rising edge of $clock reaches [get_full_name $pin]"
  }
  return [list $early $late]
}

# A budget counts from the register nearest the clock's mean arrival: its late
# arrival for a maximum input delay and its early one for a minimum, and the other
# way round for output delays, which move the capture edge.
proc reference {clock} {
  global corner
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "handoff sdc: $clock has no built tree to count from"
  }
  set pin [lindex $words $at+1]
  lassign [rise_arrivals $clock $pin $corner] early late
  return [dict create clock $clock pin [get_full_name $pin] mean [mean_clock_arrival $clock] early $early late $late]
}

proc resolved_delay {command side budget ref} {
  set input [expr {$command eq "set_input_delay"}]
  set max [expr {$side eq "max"}]
  if {$input == $max} {
    return [format %.3f [expr {$budget + [dict get $ref late] * ($input ? 1 : -1)}]]
  }
  return [format %.3f [expr {$budget + [dict get $ref early] * ($input ? 1 : -1)}]]
}

# SOURCE STATEMENTS
# The source is cut into statements, each with the comment lines right above it.
# Conditionals are settled as above, sourced files dropped and variables put in
# place, so the copy holds plain SDC commands alone.
set channel [open $source_sdc r]
set lines [split [read -nonewline $channel] \n]
close $channel

proc conditional_holds {condition} {
  set judge [interp create -safe]
  $judge eval {set ::clock_tree_built 1; set ::timing_views 0}
  set holds [$judge eval [list expr $condition]]
  interp delete $judge
  return $holds
}

set statements {}
set comments {}
set values [dict create]
set references [dict create]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set text [string trim $line]

  if {$text eq ""} {
    lappend statements [list blank {} {}]
    set comments {}
    continue
  }
  if {[regexp {^#\s*[A-Z][A-Z0-9 ,-]*$} $text]} {
    lappend statements [list header $text {}]
    set comments {}
    continue
  }
  if {[string index $text 0] eq "#"} {
    lappend comments $text
    continue
  }

  if {[regexp {^if \{(.*)\} \{$} $text -> condition]} {
    set body {}
    for {incr index} {$index < [llength $lines] && [string trim [lindex $lines $index]] ne "\}"} {incr index} {
      lappend body [string trim [lindex $lines $index]]
    }
    # The comment above a conditional speaks of the flow's cases, not of the copy.
    set comments {}
    if {[conditional_holds $condition]} {
      foreach command $body {
        lappend statements [list command $command {}]
      }
    }
    continue
  }
  if {[regexp {^source } $text]} {
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> name clock]} {
    dict set references $name [reference $clock]
    lappend statements [list reference $name $comments]
    set comments {}
    continue
  }
  if {[regexp {^set (\w+) (.*)$} $text -> name value]} {
    dict set values $name $value
    continue
  }

  set budget {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$}
  if {[regexp $budget $text -> command name side amount objects]} {
    if {![dict exists $references $name]} {
      error "handoff sdc: '$name' is no budget reference in: $text"
    }
    set ref [dict get $references $name]
    set text "$command -clock [dict get $ref clock] -$side [resolved_delay $command $side $amount $ref] $objects"
  }
  foreach name [lsort -decreasing [dict keys $values]] {
    set text [string map [list "\$$name" [dict get $values $name]] $text]
  }
  if {[regexp {\$|\{\*\}|^(if|source|set|proc|foreach)\M} $text]} {
    error "handoff sdc: no plain SDC command in: $text"
  }
  lappend statements [list command $text $comments]
  set comments {}
}

# COPIES
# Commands that name a cell, pin or net inside the block go into a file of their own,
# which only a timing of the block from its netlist reads. The port file holds the
# clocks, modes, budgets and port exceptions, which also serve a model of the block.
proc inner {text} {
  return [regexp {get_(cells|pins|nets)} $text]
}

proc reference_comment {ref} {
  global corner
  return [list \
    [format "# %s: mean register arrival %.3f ns at the %s corner. Its budgets count from" \
      [dict get $ref clock] [dict get $ref mean] $corner] \
    [format "# %s, nearest that mean, reached at %.3f ns early and %.3f ns late." \
      [dict get $ref pin] [dict get $ref early] [dict get $ref late]]]
}

set rule_comment {
  "# Input delays add the late arrival to their maximum and the early one to their minimum."
  "# Output delays subtract the early arrival from their maximum and the late one from their"
  "# minimum. They carry no clock reconvergence credit, which a reference pin earns in the"
  "# source constraints, so an output path may show up to a few tenths of a ns less slack."
}

proc write_copy {file heading wanted} {
  global statements references rule_comment
  set channel [open $file w]
  foreach line $heading {
    puts $channel $line
  }
  set pending {}
  set written 0
  foreach statement $statements {
    lassign $statement kind text comments
    switch $kind {
      blank {
        if {$written && $pending eq {}} {
          set pending [list ""]
        }
      }
      header {
        set pending [list "" $text]
      }
      reference {
        if {$wanted eq "ports"} {
          foreach line [concat $pending $comments [reference_comment [dict get $references $text]]] {
            puts $channel $line
          }
          set pending {}
          set written 2
        }
      }
      command {
        if {[inner $text] == ($wanted eq "inner")} {
          if {$written == 2} {
            set pending [concat $rule_comment $pending]
          }
          foreach line [concat $pending $comments [list $text]] {
            puts $channel $line
          }
          set pending {}
          set written 1
        }
      }
    }
  }
  close $channel
  return $written
}

set origin "from $source_sdc at commit $::env(COMMIT)"
set arrivals "# Clock arrivals from the routed $design ($results/final.odb) with [file tail $spef]."
write_copy $::env(SDC_OUT) [list \
  "# Generated by flow/handoff_sdc.tcl $origin, for the $corner corner." \
  "# Edit the source and run 'make handoff' again, never this copy." \
  $arrivals] ports
puts "handoff sdc: wrote $::env(SDC_OUT)"

if {[info exists ::env(INTERNAL_SDC_OUT)]} {
  set heading [list \
    "# Generated by flow/handoff_sdc.tcl $origin, every corner." \
    "# Edit the source and run 'make handoff' again, never this copy." \
    "# Read after the corner's port file when the block is timed from its netlist."]
  if {[write_copy $::env(INTERNAL_SDC_OUT) $heading inner]} {
    puts "handoff sdc: wrote $::env(INTERNAL_SDC_OUT)"
  } else {
    file delete $::env(INTERNAL_SDC_OUT)
  }
}
