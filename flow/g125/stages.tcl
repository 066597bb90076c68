source [file dirname $::env(FLOW_DIR)]/stages.tcl

# FINE CLOCK PADS
# After routing (FINE_CLOCK_PADS set), the delay cells come in steps of about
# 0.1 ns at the slow corner, wider than the 0.04 ns window of an offset. Where
# the steps leave the measure off the target by more than half the tolerance,
# each candidate cell is tried as one more pad, and in place of the last pad,
# and the choice nearest the target is kept, for up to four steps, since the
# extracted wires come out a little apart from the estimates that time them.
# Before routing the steps stay as released.
set fine_pad_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

rename pad_clock step_pad_clock
proc pad_clock {load_pin location target measure {name clock_pad}} {
  global offset_tolerance fine_pad_cells
  set added [step_pad_clock $load_pin $location $target $measure $name]
  if {![info exists ::env(FINE_CLOCK_PADS)]} {
    return $added
  }
  set error [expr {abs([{*}$measure] - $target)}]
  # Each trial is undone before the next, and the best is done again. Steps
  # go on while they bring the measure nearer.
  for {set step 0} {$step < 4 && $error > $offset_tolerance / 2} {incr step} {
    if {[llength $added] > 0} {
      set head [get_pins -of_objects [lindex $added end] -filter "direction == input"]
    } else {
      set head $load_pin
    }
    set best [list $error none {} {}]
    foreach cell $fine_pad_cells {
      set pad [insert_buffer -buffer_cell $cell -load_pins $head -location $location \
        -buffer_name $name -net_name $name]
      detailed_placement
      estimate_parasitics -placement
      set trial [expr {abs([{*}$measure] - $target)}]
      if {$trial < [lindex $best 0]} {
        set best [list $trial add $cell]
      }
      remove_buffers $pad
      estimate_parasitics -placement
    }
    # The last pad takes any candidate; the cells named in fine_branch_cells, if
    # the caller sets it, take the strong buffers only, since they drive the
    # branch's wire.
    set swaps {}
    if {[llength $added] > 0} {
      lappend swaps [get_full_name [lindex $added end]] $fine_pad_cells
    }
    if {[info exists ::fine_branch_cells]} {
      foreach inst_name $::fine_branch_cells {
        lappend swaps $inst_name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
      }
    }
    foreach {inst_name cells} $swaps {
      set inst [[ord::get_db_block] findInst $inst_name]
      set master [[$inst getMaster] getName]
      foreach cell $cells {
        if {$cell eq $master} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $cell]
        detailed_placement
        estimate_parasitics -placement
        set trial [expr {abs([{*}$measure] - $target)}]
        if {$trial < [lindex $best 0]} {
          set best [list $trial swap $cell $inst_name]
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        detailed_placement
        estimate_parasitics -placement
      }
    }
    lassign $best trial action cell inst_name
    if {$action eq "none"} {
      break
    } elseif {$action eq "add"} {
      lappend added [insert_buffer -buffer_cell $cell -load_pins $head -location $location \
        -buffer_name $name -net_name $name]
    } else {
      [[ord::get_db_block] findInst $inst_name] swapMaster [[ord::get_db] findMaster $cell]
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock pads: %s %s %s, %.3f ns from the target, %.3f before" $action $cell $inst_name $trial $error]
    set error $trial
  }
  return $added
}
