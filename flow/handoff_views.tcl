set liberty(typ) [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
if {[info exists ::env(BLOCK_LIBS_TYP)]} {
  lappend liberty(typ) {*}$::env(BLOCK_LIBS_TYP)
}
source $::env(FLOW_DIR)/common.tcl

# A view loads its corner alone. With several corners in one session the fast
# view took the slow corner's clock-to-output, which hides hold misses above it.
if {[llength $corners] != 1} {
  error "views: one corner a session, not '$corners'"
}
set corner $corners
set mode $::env(MODE)
set view $::env(VIEW_OUT)

# CELL LIBRARY REVISION
set channel [open [lindex $liberty($corner) 0] r]
set head [read $channel 4000]
close $channel
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> revision]} {
  error "views: no revision in [lindex $liberty($corner) 0]"
}

# SESSION
# The mode's constraints without their driving cells, the routed tree, and the
# corner's hand-off parasitics. A top reads its lanes by their views of the mode.
load_design final
set ::timing_views 1
set ::clock_tree_built 1
load_constraints $::env(MODE_SDC)
read_spef $::env(SPEF)

# RESET BOUNDS
# The reset pins are asynchronous and bounded by a maximum delay to the registers
# with clock latency ignored. The model writer drops that bound and credits the
# capture clock's latency, so each pin's setup arcs read up to 2.8 ns optimistic.
# The arc that the bound asks for is taken from the block's own worst path,
# max delay less input delay less slack, and the written arc is raised to it at
# zero slew, the conditions of this session.
set reset_pins {}
if {[info exists ::env(RESET_PINS)]} {
  set reset_pins $::env(RESET_PINS)
}
set wanted [dict create]
set bounds [dict create]
foreach pin $reset_pins {
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set worst ""
      foreach path [find_timing_paths -${edge}_from [get_ports $pin] -to $clock -path_delay max \
          -group_path_count 100 -endpoint_path_count 1] {
        if {[get_ports -quiet [get_full_name [get_property $path endpoint]]] ne ""} {
          continue
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        continue
      }
      set endpoint [get_full_name [get_property $worst endpoint]]
      with_output_to_variable text {
        report_checks -${edge}_from [get_ports $pin] -to [get_pins $endpoint] -path_delay max -digits 6
      }
      if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+max_delay} $text -> bound]} {
        error "views: the path from $pin to $endpoint carries no maximum delay"
      }
      set start [get_property [lindex [get_property $worst points] 0] arrival]
      set arc [expr {$bound - $start - [get_property $worst slack]}]
      dict set wanted $pin [get_full_name $clock] $edge $arc
      dict set bounds $pin $bound
      puts [format "views: %s %s %s to %s, slack %.3f, arc %.3f ns" $pin [get_full_name $clock] $edge $endpoint \
        [get_property $worst slack] $arc]
    }
  }
  if {![dict exists $wanted $pin]} {
    error "views: no register path from $pin"
  }
}

# VIEW
file mkdir [file dirname $view]
set raw $view.raw
write_timing_model -scene $corner -library_name ${design}_${mode}_$corner $raw

set channel [open $raw r]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $raw

# CLOCK PIN RAMPS
# Arrival behind each clock pin under a bare ramp at the pin, as the model's clock arcs
# take it. This goes before the driving cells, which the session cannot take back, and
# which replace the ramps with a warning. Only the top's clock pins are measured, since a
# lane's clock pin is driven by the top's clock tree and never by the driving cell.
set clocks {}
if {$design eq "dsc_top"} {
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $data_inputs} {
      lappend clocks $port
    }
  }
}

# Arrival and slew of each clock after the cells its pin drives, or at those cells with
# "loads", by the pin's edge and side and counted from the pin's own edge. Several cells
# behind one pin are averaged.
proc clock_arrivals {clocks {at outputs}} {
  set found [dict create]
  foreach port $clocks {
    set name [get_full_name $port]
    set points {}
    foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"] {
      if {$at eq "loads"} {
        lappend points $load positive_unate
        continue
      }
      foreach out [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
        set senses [lsort -unique [lmap arc [get_timing_edges -from $load -to $out] {get_property $arc sense}]]
        if {$senses ni {positive_unate negative_unate}} {
          error "views: [get_full_name $load] behind clock pin $name is not unate ($senses)"
        }
        lappend points $out $senses
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        set arrival 0.0
        set slew 0.0
        foreach {point sense} $points {
          set point_edge $edge
          if {$sense eq "negative_unate"} {
            set point_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
          }
          set arrival [expr {$arrival + [get_property $point arrival_${side}_$point_edge] - [get_property $port arrival_${side}_$edge]}]
          set slew [expr {$slew + [get_property $point slew_${side}_$point_edge]}]
        }
        set count [expr {[llength $points] / 2}]
        dict set found $name arrival $edge $side [expr {$arrival / $count}]
        dict set found $name slew $edge $side [expr {$slew / $count}]
      }
    }
  }
  return $found
}

set ramp_slews {}
for {set step 0} {$step <= 30} {incr step} {
  lappend ramp_slews [expr {$step * 0.02}]
}
set ramps [dict create]
if {[llength $clocks] > 0} {
  foreach slew $ramp_slews {
    set_input_transition $slew $clocks
    dict set ramps $slew [clock_arrivals $clocks]
  }
  set_input_transition 0 $clocks
}

# Arrival of a ramp of the given slew, linear between the measured ones.
proc ramp_arrival {clock edge side slew} {
  global ramps ramp_slews
  if {$slew > [lindex $ramp_slews end]} {
    error "views: clock pin $clock takes a $edge slew of $slew ns, beyond the measured ramps"
  }
  set index [expr {max(1, int(ceil($slew / 0.02)))}]
  set low [lindex $ramp_slews [expr {$index - 1}]]
  set high [lindex $ramp_slews $index]
  set below [dict get $ramps $low $clock arrival $edge $side]
  set above [dict get $ramps $high $clock arrival $edge $side]
  return [expr {$below + ($above - $below) * ($slew - $low) / ($high - $low)}]
}

# PIN WIRES
# The model writer lumps the wire from each input pin to its first cells into the pin's
# capacitance, so a driver outside sees that wire without its resistance and comes out
# slower than on the routed wire (by 0.019 ns on the 1.3 mm wire of scan_in[17] of release
# 1.3 at slow), while the arcs already hold the wire's own delay. The constraints' driving
# cell is timed into each input's routed wire and into the same wire with its resistance
# shorted, and each arc from the pin is moved by the difference: setup and delay arcs down
# by the late one, hold arcs up by the early one. The figures hold for that driving cell
# alone, which each corrected pin names in the view.
set drivers {}
set channel [open $::env(MODE_SDC) r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(set_driving_cell\s.*)$} $line -> command]} {
    lappend drivers $command
  }
}
close $channel
if {[llength $drivers] == 0} {
  error "views: no driving cell in $::env(MODE_SDC)"
}
foreach command $drivers {
  eval $command
}
regexp -- {-lib_cell\s+(\S+)} [lindex $drivers 0] -> driver

# {rise max, rise min, fall max, fall min} arrival of each input that starts a timed path,
# the arrival after the driving cell.
proc input_arrivals {inputs} {
  set found [dict create]
  foreach port $inputs {
    set arrivals {}
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
        if {[llength $paths] == 0} {
          break
        }
        lappend arrivals [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
      }
    }
    if {[llength $arrivals] == 4} {
      dict set found [get_full_name $port] $arrivals
    }
  }
  return $found
}

set inputs [all_inputs -no_clocks]
set routed [input_arrivals $inputs]

# The nets of the named ports again, with every resistance a millionth of its value.
proc read_shorted_wires {ports file} {
  set names [dict create]
  foreach port $ports {
    dict set names [get_full_name $port] 1
  }
  set source [open $::env(SPEF) r]
  set channel [open $file w]
  set indices [dict create]
  set keep 1
  set section ""
  while {[gets $source line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [dict exists $names $name]} {
      dict set indices $index 1
    }
    if {[regexp {^\*D_NET (\S+)} $line -> net]} {
      set keep [expr {[dict exists $indices $net] || [dict exists $names $net]}]
    }
    if {!$keep} {
      continue
    }
    if {[string index $line 0] eq "*"} {
      regexp {^\S+} $line section
    } elseif {$section eq "*RES" && [regexp {^(.*\s)(\S+)$} $line -> head ohms]} {
      set line "$head[expr {$ohms * 1e-6}]"
    }
    puts $channel $line
  }
  close $source
  close $channel
  read_spef $file
  file delete $file
}

read_shorted_wires $inputs $view.wires.spef
set shorted [input_arrivals $inputs]

# Moves below half a picosecond are left out, so views of short pin wires stay as written.
set wires [dict create]
dict for {name arrivals} $routed {
  if {![dict exists $shorted $name]} {
    continue
  }
  set moves {}
  foreach before $arrivals after [dict get $shorted $name] {
    lappend moves [expr {$after - $before}]
  }
  if {[tcl::mathfunc::max {*}[lmap move $moves {expr {abs($move)}}]] >= 0.0005} {
    lassign $moves rise_max rise_min fall_max fall_min
    dict set wires $name [dict create rise [dict create max $rise_max min $rise_min] \
      fall [dict create max $fall_max min $fall_min]]
  }
}
foreach name [lsort -dictionary [dict keys $wires]] {
  set moves [dict get $wires $name]
  puts [format "views: %s pin wire with %s, late %.4f/%.4f ns, early %.4f/%.4f ns (rise/fall)" $name $driver \
    [dict get $moves rise max] [dict get $moves fall max] [dict get $moves rise min] [dict get $moves fall min]]
}

# CLOCK PIN WIRES
# The clock pins' wires are lumped in the same way, and the model's clock arcs take the
# pin's slew as a ramp into the routed wire. Under the wrapper the driving cell sees the
# lumped wire and is slower, and its slower edge reaches the first cell behind the pin
# (0.004 and 0.003 ns on hclk of the 125 MHz grade at slow). The clock's arrival after the
# cells that each pin drives is taken with the driving cell on the routed wire, and again as
# the view builds it, the driver into the shorted wire followed by the ramp of the slew it
# gives. Every arc related to the pin moves by the lag: delay and hold arcs down by the late
# one, setup arcs up by the early one. The reset pins' bounded setup arcs count no clock
# latency and stay.
set routed_clocks [clock_arrivals $clocks]
if {[llength $clocks] > 0} {
  read_shorted_wires $clocks $view.clocks.spef
}
set lumped_clocks [clock_arrivals $clocks loads]

set clock_wires [dict create]
dict for {name routed_clock} $routed_clocks {
  set lags [dict create]
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew [dict get $lumped_clocks $name slew $edge $side]
      set built [expr {[dict get $lumped_clocks $name arrival $edge $side] + [ramp_arrival $name $edge $side $slew]}]
      dict set lags $edge $side [expr {$built - [dict get $routed_clock arrival $edge $side]}]
    }
  }
  set largest [tcl::mathfunc::max {*}[lmap {edge side} {rise max rise min fall max fall min} {expr {abs([dict get $lags $edge $side])}}]]
  if {$largest >= 0.0005} {
    dict set clock_wires $name $lags
    puts [format "views: %s clock pin wire with %s, late %.4f/%.4f ns, early %.4f/%.4f ns (rise/fall)" $name $driver \
      [dict get $lags rise max] [dict get $lags fall max] [dict get $lags rise min] [dict get $lags fall min]]
  }
}

# Zero-slew index of each table template.
set starts [dict create]
set template ""
foreach line $lines {
  if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {$template ne "" && [regexp {index_([12])\("([-0-9.e]+)} $line -> axis first]} {
    dict set starts $template $axis $first
  }
}

# Pin-wire move of a table: by the constrained pin's data edge for checks, by the
# related pin's edges through the arc's sense for delays.
proc wire_move {pin related type sense table edge} {
  global wires
  if {$table eq "constraint"} {
    if {![dict exists $wires $pin]} {
      return 0.0
    }
    if {[string match setup_* $type]} {
      return [expr {-[dict get $wires $pin $edge max]}]
    }
    if {[string match hold_* $type]} {
      return [dict get $wires $pin $edge min]
    }
    return 0.0
  }
  if {![dict exists $wires $related] || $type ni {combinational combinational_rise combinational_fall}} {
    return 0.0
  }
  set other [expr {$edge eq "rise" ? "fall" : "rise"}]
  switch $sense {
    positive_unate {set move [dict get $wires $related $edge max]}
    negative_unate {set move [dict get $wires $related $other max]}
    default {set move [expr {max([dict get $wires $related rise max], [dict get $wires $related fall max])}]}
  }
  return [expr {-$move}]
}

# Clock-pin move of a table, by the clock's edge: the pin's own clock tree arcs by their
# side, arcs related to a clock by the check or delay that they are.
proc clock_move {pin related type edge} {
  global clock_wires
  if {$type in {min_clock_tree_path max_clock_tree_path}} {
    if {![dict exists $clock_wires $pin]} {
      return 0.0
    }
    return [expr {-[dict get $clock_wires $pin $edge [string range $type 0 2]]}]
  }
  if {![dict exists $clock_wires $related] || ![regexp {_(rising|falling)$|^(rising|falling)_edge$} $type -> check delay]} {
    return 0.0
  }
  set clock_edge [expr {"$check$delay" eq "rising" ? "rise" : "fall"}]
  switch -glob $type {
    setup_* - recovery_* {return [dict get $clock_wires $related $clock_edge min]}
    hold_* - removal_* - *_edge {return [expr {-[dict get $clock_wires $related $clock_edge max]}]}
  }
  return 0.0
}

set out {}
set pin ""
set related ""
set type ""
set sense ""
set table ""
set move 0.0
set open 0
set raised [dict create]
foreach line $lines {
  if {[llength $out] == 1} {
    lappend out "/* Cell library sg13g2_stdcell revision $revision, $mode mode, $corner corner, parasitics [file tail $::env(SPEF)]. */"
  }
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    lappend out $line
    if {[dict exists $bounds $pin]} {
      lappend out [format "      /* Asynchronous reset, synchronised inside the block. Its setup arcs carry the bound of the hand-off constraints, a maximum delay of %.3f ns to the registers with clock latency ignored, and count no clock latency. */" [dict get $bounds $pin]]
    }
    if {[dict exists $clock_wires $pin]} {
      lappend out [format "      /* Arcs related to this clock pin corrected for the resistance of its wire with a %s driver: delay and hold arcs less %.4f/%.4f ns, setup arcs plus %.4f/%.4f ns (rise/fall). */" \
        $driver [dict get $clock_wires $pin rise max] [dict get $clock_wires $pin fall max] [dict get $clock_wires $pin rise min] [dict get $clock_wires $pin fall min]]
    }
    if {[dict exists $wires $pin]} {
      lappend out [format "      /* Arcs from this pin corrected for the resistance of its wire with a %s driver: setup and delay arcs less %.4f/%.4f ns, hold arcs plus %.4f/%.4f ns (rise/fall). */" \
        $driver [dict get $wires $pin rise max] [dict get $wires $pin fall max] [dict get $wires $pin rise min] [dict get $wires $pin fall min]]
    }
    continue
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  regexp {timing_sense : (\w+);} $line -> sense
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set sense ""
  }
  if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
    set table ""
    if {$type eq "setup_rising" && [dict exists $wanted $pin $related $edge]} {
      if {[dict get $starts $template 1] != 0 || [dict get $starts $template 2] != 0} {
        error "views: table $template of $pin does not start at zero slew"
      }
      set table [list $pin $related $edge]
      set delta ""
    }
    set move [wire_move $pin $related $type $sense constraint $edge]
    if {$table eq ""} {
      set move [expr {$move + [clock_move $pin $related $type $edge]}]
    }
    set open 1
    lappend out $line
    continue
  }
  if {[regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> edge template]} {
    set table ""
    set move [expr {[wire_move $pin $related $type $sense delay $edge] + [clock_move $pin $related $type $edge]}]
    set open 1
    lappend out $line
    continue
  }
  if {$open && [regexp {"} $line]} {
    if {[string match {*);*} $line]} {
      set open 0
    }
    if {$table eq "" && $move == 0} {
      lappend out $line
      continue
    }
    set numbers [regexp -all -inline {[-0-9.e]+} [lindex [split $line \"] 1]]
    set raise 0.0
    if {$table ne ""} {
      if {$delta eq ""} {
        set delta [expr {max(0.0, [dict get $wanted {*}$table] - [lindex $numbers 0])}]
        dict set raised {*}$table $delta
        set first_row $numbers
      }
      # Rows follow the clock's transition, which changes only the latency that the
      # bound ignores, so each row takes the zero-transition row.
      set numbers $first_row
      set raise $delta
    }
    set shifted {}
    foreach number $numbers {
      lappend shifted [format %.5f [expr {$number + $raise + $move}]]
    }
    set line [regsub {"[^"]*"} $line "\"[join $shifted ,]\""]
    if {!$open} {
      set table ""
    }
  }
  lappend out $line
}

foreach pin $reset_pins {
  foreach {clock edges} [dict get $wanted $pin] {
    foreach {edge arc} $edges {
      if {![dict exists $raised $pin $clock $edge]} {
        error "views: no $edge setup arc of $pin against $clock in the written view"
      }
      puts [format "views: %s %s %s setup arc raised by %.3f ns" $pin $clock $edge [dict get $raised $pin $clock $edge]]
    }
  }
}

set channel [open $view w]
puts $channel [join $out \n]
close $channel
puts "views: $view, cell library revision $revision"
