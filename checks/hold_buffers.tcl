set checks [file dirname [info script]]
source $checks/common.tcl

set level $::env(LEVEL)
set limit 10.0
if {[catch {load_layout $::env(DATABASE)} message]} {
  unmeasured hold_buffer_area_pct_$level "<$limit" $message
  finish
}

# CELLS

# Hold repair names the cells it adds hold<N>, and also turns port buffers into
# delay cells, which count whole. The delay cells that set the SRAM clock offsets
# (clock_pad<N>) are no hold cells. Fill and macros are no standard cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set size [master_area $master]
  set cell_area [expr {$cell_area + $size}]
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name] \
      || ([string match sg13g2_dlygate* [$master getName]] && ![string match clock_pad* $name])} {
    set hold_area [expr {$hold_area + $size}]
    incr hold_count
  }
}

# AREA

if {$cell_area == 0} {
  unmeasured hold_buffer_area_pct_$level "<$limit" "no standard cell in $::env(DATABASE)"
  finish
}
puts [format "%s: %d hold cells, %.0f um2 of %.0f um2 of standard cells" $level $hold_count $hold_area $cell_area]
set share [expr {100.0 * $hold_area / $cell_area}]
result hold_buffer_area_pct_$level [format %.2f $share] "<$limit" [expr {$share < $limit}]

finish
