source $::env(FLOW_DIR)/common.tcl

load_design final

# NOMINAL EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set folder $::env(SPEF_DIR)
file mkdir $folder
set nominal $folder/typ_1p20V_25C.spef
write_spef $nominal

# SLOW AND FAST
# The rules hold one process corner. Slow and fast are the nominal file with every
# capacitance, net totals included, scaled by 1.12 and 0.88 and resistance unchanged,
# which is how sign-off derives its corners from the same rules.
set channel [open $nominal r]
set lines [split [read -nonewline $channel] \n]
close $channel
foreach {name factor} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  set section ""
  set scaled 0
  set out {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {[string match {\**} $first]} {
      set section $first
    }
    if {$first eq "*D_NET" || ($section eq "*CAP" && [string is integer -strict $first])} {
      set value [expr {[lindex $words end] * $factor}]
      set line [join [lreplace $words end end [format %.6g $value]] " "]
      incr scaled
    }
    lappend out $line
  }
  if {$scaled == 0} {
    error "spef: no capacitance found in $nominal"
  }
  set channel [open $folder/$name.spef w]
  puts $channel [join $out \n]
  close $channel
  puts "spef: $name.spef with $scaled capacitances scaled by $factor"
}
