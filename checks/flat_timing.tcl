set checks [file dirname [info script]]
source $checks/common.tcl

# SESSION

set mode $::env(MODE)
set corner $::env(CORNERS)

# Results on another cell library than the platform's carry its name, so that
# both runs can stand side by side.
set suffix ""
if {[info exists ::env(CELL_LIBRARY)] && $::env(CELL_LIBRARY) ni {"" platform}} {
  set suffix _$::env(CELL_LIBRARY)
}

if {[llength $corner] != 1} {
  unmeasured flat_timing_$mode$suffix ">=0" "one corner a session, not '$corner'"
  finish
}
if {[catch {source $checks/session.tcl} message]} {
  unmeasured flat_timing_${mode}_$corner$suffix ">=0" $message
  finish
}

# PARASITICS

set unannotated [unannotated_drivers]
result unannotated_drivers_$corner$suffix $unannotated "==0" [expr {$unannotated == 0}]

# SLACK

# With no endpoint at all the timer answers with an infinite slack.
foreach {check side} {setup max hold min} {
  set name ${check}_wns_${mode}_$corner$suffix
  set slack [worst_slack -$side -scene $corner]
  if {abs($slack) > 1e6} {
    unmeasured $name ">=0" "no $check path timed"
  } else {
    result $name [value $slack] ">=0" [expr {$slack >= 0}]
  }
}
report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
report_checks -path_delay min -scenes $corner -group_path_count 5 -format end

finish
