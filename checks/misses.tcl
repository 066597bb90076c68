# LISTED MISSES
# A form's listed misses are its project rows in signoff/pending, the list of open
# items that sign-off reads too. A project row has a key without a colon, which
# sign-off leaves to the project; a make target names the form's key in
# PENDING_KEY (PENDING_FILE names another list, for the bad cases). Each row of
# the key is one miss:
#
#   KEY LEVEL ITEM FIGURE% against LIMIT: CAUSE
#
# LEVEL is lane or top, ITEM the check's name of the item, FIGURE the figure as
# the check prints it (the % only for a percentage), LIMIT the check's limit (spaces and % aside) and CAUSE the
# rest of the row. The floorplan check (flow/check_floorplan.tcl) and the
# floorplan targets (checks/floorplan_targets.tcl) read the same rows.
#
# A check that loads the rows judges an item that fails its limit at exactly the
# listed figure a listed miss: the item's line says MISS with its figure and
# cause, and the item does not fail the check. The limit itself is unchanged.
# Everything else fails the check: an item that fails at another figure or is
# not listed, a listed item that meets its limit or has another limit, a listed
# item that the check did not judge, a row of the key that does not parse, an
# item listed twice and a list that cannot be read.

set misses_table {}
set misses_errors {}
set misses_count 0

# misses_limit TEXT: a limit without its spaces and per cent signs.
proc misses_limit {text} {
  return [string map {" " "" "%" ""} $text]
}

# misses_load LEVEL: the rows of the form's key at this level, if PENDING_KEY
# names one.
proc misses_load {level} {
  global misses_table misses_errors
  if {![info exists ::env(PENDING_KEY)] || $::env(PENDING_KEY) eq ""} {
    return
  }
  set key $::env(PENDING_KEY)
  set file signoff/pending
  if {[info exists ::env(PENDING_FILE)] && $::env(PENDING_FILE) ne ""} {
    set file $::env(PENDING_FILE)
  }
  if {[catch {open $file} channel]} {
    lappend misses_errors "list $file cannot be read"
    return
  }
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {[lindex [split $line " \t"] 0] ne $key} {
      continue
    }
    if {![regexp {^\S+\s+(lane|top)\s+(\S+)\s+(-?[0-9]+(?:\.[0-9]+)?)%?\s+against\s+([^:]*[^:\s]):\s+(\S.*)$} $line -> \
        listed_level item figure limit cause]} {
      lappend misses_errors "row $number of $file does not parse: $line"
      continue
    }
    if {$listed_level ne $level} {
      continue
    }
    if {[dict exists $misses_table $item]} {
      lappend misses_errors "row $number of $file lists $item a second time"
      continue
    }
    dict set misses_table $item [dict create figure $figure limit $limit cause $cause judged 0]
  }
  close $channel
}

# misses_judge ITEM VALUE LIMIT OK: a list of the verdict (pass, miss or fail)
# and a note, empty for an item that is not listed.
proc misses_judge {item value limit ok} {
  global misses_table misses_count
  if {![dict exists $misses_table $item]} {
    return [list [expr {$ok ? "pass" : "fail"}] ""]
  }
  set figure [dict get $misses_table $item figure]
  set listed_limit [dict get $misses_table $item limit]
  set cause [dict get $misses_table $item cause]
  dict set misses_table $item judged 1
  if {[misses_limit $listed_limit] ne [misses_limit $limit]} {
    return [list fail "listed as a miss against $listed_limit, but its limit is $limit"]
  }
  if {$ok} {
    return [list fail "listed as a miss at $figure, but it meets its limit"]
  }
  if {$value ne $figure} {
    return [list fail "listed as a miss at $figure, but it is $value"]
  }
  incr misses_count
  return [list miss "listed miss: $cause"]
}

# misses_close: the list's errors and the listed items that were not judged,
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
