set checks [file dirname [info script]]
source $checks/common.tcl

# SESSION

set clock clk_core
set latency_limit 5.1
set skew_limit 0.7
if {[catch {
  source $checks/session.tcl
  source $checks/clock.tcl
} message]} {
  unmeasured clock_targets "<=$latency_limit" $message
  finish
}

set unannotated [unannotated_drivers]
result unannotated_drivers $unannotated "==0" [expr {$unannotated == 0}]

# ARRIVALS

# Every level must bring registers of its own, or the figures below would
# quietly cover one level only.
set sinks [clock_sinks $clock]
set registers {}
set macros {}
foreach level [levels] {
  set level_registers [sink_pins $sinks $level registers]
  if {[llength $level_registers] == 0} {
    unmeasured registers_$level ">0" "no register of $level on $clock"
  }
  lappend registers {*}$level_registers
  lappend macros {*}[sink_pins $sinks $level macros]
}
if {[llength $registers] == 0} {
  finish
}

# INSERTION DELAY AND SKEW

# Insertion delay counts the early SRAM clock pins too, and skew the registers
# alone, since the SRAM pins are scheduled and checked as offsets.
puts [format "%-10s %-6s %6s %7s %7s %7s" level corner pins least mean most]
foreach corner $corners {
  set register_arrivals {}
  foreach level [levels] {
    set arrivals [lmap pin [sink_pins $sinks $level registers] { clock_arrival $clock $pin $corner }]
    if {[llength $arrivals] > 0} {
      puts [format "%-10s %-6s %6d %7.3f %7.3f %7.3f" $level $corner [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    lappend register_arrivals {*}$arrivals
  }
  set macro_arrivals [lmap pin $macros { clock_arrival $clock $pin $corner }]

  set latency [tcl::mathfunc::max {*}$register_arrivals {*}$macro_arrivals]
  result insertion_delay_$corner [value $latency] "<=$latency_limit" [expr {$latency <= $latency_limit}]
  set skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
  result skew_$corner [value $skew] "<=$skew_limit" [expr {$skew <= $skew_limit}]
}

finish
