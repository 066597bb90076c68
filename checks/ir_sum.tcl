set checks [file dirname [info script]]
source $checks/common.tcl
package require json

set level_limit 1.5
set sum_limit 3.0

# REPORTS

# Static drop of each rail in one level's sign-off report, as {rail percent}.
# A report without an ir check, or an item that does not read as a percentage,
# leaves the level unmeasured.
proc rail_drops {file} {
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir items]} {
    error "no ir check in $file"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(\S+)$} $name -> rail]} {
      continue
    }
    if {![regexp {^([-0-9.eE]+) %} [dict get $item text] -> percent]} {
      error "unread item $name in $file: [dict get $item text]"
    }
    dict set drops $rail $percent
  }
  if {[dict size $drops] == 0} {
    error "no rail in the ir check of $file"
  }
  return $drops
}

set drops {}
foreach {level file} [list lane $::env(LANE_REPORT) top $::env(TOP_REPORT)] {
  if {![need_file ir_$level "<=$level_limit" $file]} {
    continue
  }
  if {[catch {dict set drops $level [rail_drops $file]} message]} {
    unmeasured ir_$level "<=$level_limit" $message
  }
}

# LIMITS

# The levels' drops add, so each rail is held to its share at each level and
# to the whole limit for the two together.
set rails [lsort -unique [concat {*}[lmap {level rows} $drops { dict keys $rows }]]]
foreach rail $rails {
  set sum 0.0
  set complete 1
  foreach level {lane top} {
    if {![dict exists $drops $level $rail]} {
      if {[dict exists $drops $level]} {
        unmeasured ir_${rail}_$level "<=$level_limit" "no $rail in the $level report"
      }
      set complete 0
      continue
    }
    set drop [dict get $drops $level $rail]
    result ir_${rail}_$level [format %.4f $drop] "<=$level_limit" [expr {$drop <= $level_limit}]
    set sum [expr {$sum + $drop}]
  }
  if {$complete} {
    result ir_${rail}_sum [format %.4f $sum] "<=$sum_limit" [expr {$sum <= $sum_limit}]
  } else {
    unmeasured ir_${rail}_sum "<=$sum_limit" "$rail is not in both reports"
  }
}

finish
