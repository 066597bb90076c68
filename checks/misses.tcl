# LISTED MISSES
# A form's listed misses are a table under checks/misses/, which a make target
# names in LISTED_MISSES. Each line is one miss:
#
#   CHECK LEVEL ITEM FIGURE REASON
#
# CHECK is the check that measures it (floorplan for flow/check_floorplan.tcl,
# floorplan_targets for checks/floorplan_targets.tcl), LEVEL lane or top, ITEM
# the check's name of the item, FIGURE the figure as the check prints it, and
# REASON the rest of the line. Blank lines and lines starting with # are comments.
#
# A check that loads the table judges an item that fails its limit at exactly
# the listed figure a listed miss: the item's line says MISS with its figure and
# reason, and the item does not fail the check. The limit itself is unchanged.
# Everything else fails the check: an item that fails at another figure or is
# not listed, a listed item that meets its limit, a listed item that the check
# did not judge, a line that does not parse, an item listed twice and a table
# that cannot be read.

set misses_table {}
set misses_errors {}
set misses_count 0

# misses_load CHECK LEVEL: the table's lines for this check and level, if
# LISTED_MISSES names a table.
proc misses_load {check level} {
  global misses_table misses_errors
  if {![info exists ::env(LISTED_MISSES)] || $::env(LISTED_MISSES) eq ""} {
    return
  }
  set file $::env(LISTED_MISSES)
  if {[catch {open $file} channel]} {
    lappend misses_errors "table $file cannot be read"
    return
  }
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(lane|top)\s+(\S+)\s+(-?[0-9]+(?:\.[0-9]+)?)\s+(\S.*)$} $line -> \
        listed_check listed_level item figure reason]} {
      lappend misses_errors "line $number of $file does not parse: $line"
      continue
    }
    if {$listed_check ne $check || $listed_level ne $level} {
      continue
    }
    if {[dict exists $misses_table $item]} {
      lappend misses_errors "line $number of $file lists $item a second time"
      continue
    }
    dict set misses_table $item [dict create figure $figure reason $reason judged 0]
  }
  close $channel
}

# misses_judge ITEM VALUE OK: a list of the verdict (pass, miss or fail) and a
# note, empty for an item that is not listed.
proc misses_judge {item value ok} {
  global misses_table misses_count
  if {![dict exists $misses_table $item]} {
    return [list [expr {$ok ? "pass" : "fail"}] ""]
  }
  set figure [dict get $misses_table $item figure]
  set reason [dict get $misses_table $item reason]
  dict set misses_table $item judged 1
  if {$ok} {
    return [list fail "listed as a miss at $figure, but it meets its limit"]
  }
  if {$value ne $figure} {
    return [list fail "listed as a miss at $figure, but it is $value"]
  }
  incr misses_count
  return [list miss "listed miss: $reason"]
}

# misses_close: the table's errors and the listed items that were not judged,
# one message each; none when all is well.
proc misses_close {} {
  global misses_table misses_errors
  set messages $misses_errors
  dict for {item entry} $misses_table {
    if {![dict get $entry judged]} {
      lappend messages "$item is listed as a miss at [dict get $entry figure], but the check did not judge it"
    }
  }
  return $messages
}
