source [file dirname $::env(FLOW_DIR)]/common.tcl

# VIA RESISTANCE
# The platform's RC settings give every via from Via1 up a tenth of the technology
# LEF's resistance, which sign-off does not. At 8.0 ns placement, trees and repair
# must see sign-off's wire delays, so the LEF's figures are set after the platform's.
proc lef_cut_resistance {lef} {
  set channel [open $lef]
  set found {}
  set layer ""
  set cut 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      lappend found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $channel
  if {[llength $found] == 0} {
    error "via resistance: no cut layer with a resistance in $lef"
  }
  return $found
}
set via_resistance [lef_cut_resistance $tech_lef]

rename load_constraints load_platform_constraints
proc load_constraints {{sdc ""}} {
  load_platform_constraints $sdc
  foreach {layer ohms} $::via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

