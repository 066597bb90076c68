source $::env(FLOW_DIR)/common.tcl

load_design final

# VIA RESISTANCE
# The database holds the platform's via resistances from the RC settings of the flow, a tenth
# of the technology LEF's values from Via1 up. Sign-off extracts with the LEF's values, so
# they are set back before extraction.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# NOMINAL EXTRACTION
# Without -for_timing the couplings stay in the result. Couplings between two nets that sum
# to less than 0.1 fF are grounded, and sign-off sets the same threshold.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules -coupling_threshold 0.1
set folder $::env(SPEF_DIR)
file mkdir $folder
set nominal $folder/typ_1p20V_25C.spef
write_spef $nominal

# SLOW AND FAST
# Every capacitance is scaled, ground, coupling and net totals alike, and resistance is kept.
# Sign-off writes the same factors into the capacitance unit of its copies instead.
set channel [open $nominal r]
set lines [split [read -nonewline $channel] \n]
close $channel
foreach {name factor} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  set section ""
  set scaled 0
  set couplings 0
  set out {}
  foreach line $lines {
    if {[string index $line 0] eq "*"} {
      regexp {^\S+} $line section
      if {$section eq "*D_NET"} {
        set words [regexp -all -inline {\S+} $line]
        set line [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]] " "]
        incr scaled
      }
    } elseif {$section eq "*CAP" && $line ne ""} {
      set words [regexp -all -inline {\S+} $line]
      set line [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]] " "]
      incr scaled
      if {[llength $words] == 4} {
        incr couplings
      }
    }
    lappend out $line
  }
  if {$couplings == 0} {
    error "spef: no coupling capacitance in $nominal"
  }
  set channel [open $folder/$name.spef w]
  puts $channel [join $out \n]
  close $channel
  puts "spef: $name.spef with $scaled capacitances scaled by $factor, $couplings of them in coupling entries"
}
