# SCAN INSERTION

# Replaces each plain flop with its scan twin. SCE joins the scan enable and
# SCD takes the D net for now, so the function is unchanged until stitching.
proc scan_swap {map enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $map $master_name]} {
      continue
    }
    set scan_master [$db findMaster [dict get $map $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    if {[dict exists $connections D]} {
      [$scan_inst findITerm SCD] connect [dict get $connections D]
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

proc scan_flops {map} {
  set scan_masters [dict values $map]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in horizontal strips, alternating direction, so that each link is short.
proc scan_serpentine {flops strip_height} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set strip [expr {int($y / $strip_height)}]
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drops cells that drove the scan outputs' constants once nothing reads them.
proc remove_unread_drivers {insts} {
  while {[llength $insts] > 0} {
    set next {}
    foreach inst $insts {
      set read 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
            set read 1
          }
        } else {
          lappend inputs $net
        }
      }
      if {$read} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net $inputs {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set insts [lsort -unique $next]
  }
}

proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set drivers {}
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    $bterm disconnect
  }
  $bterm connect $net
  remove_unread_drivers $drivers
}

# Stitches the chains of each clock domain by placement. Chains lie in
# horizontal bands matched to their scan_in pins from north to south.
proc scan_stitch {map chains sync_pattern} {
  set block [ord::get_db_block]
  set flops [scan_flops $map]
  array unset domain_of
  foreach {clock ports} $chains {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "scan: clock $clock not found among [get_object_name [all_clocks]]"
    }
    foreach cell [all_registers -clock $clock -cells] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[info exists domain_of($name)] && $domain_of($name) ne $clock} {
        error "scan: $name is clocked by both $domain_of($name) and $clock"
      }
      set domain_of($name) $clock
    }
  }
  array unset members
  foreach inst $flops {
    set name [$inst getName]
    if {![info exists domain_of($name)]} {
      error "scan: flop $name is clocked by none of [dict keys $chains]"
    }
    lappend members($domain_of($name)) $inst
  }

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  foreach {clock ports} $chains {
    set count [llength $ports]
    set domain_flops $members($clock)
    set by_height {}
    foreach inst $domain_flops {
      lappend by_height [list [lindex [inst_centre $inst] 1] $inst]
    }
    set by_height [lsort -integer -decreasing -index 0 $by_height]
    set total [llength $by_height]

    set port_order {}
    foreach index $ports {
      set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
      lappend port_order [list [$box yMin] $index]
    }
    set port_order [lsort -integer -decreasing -index 0 $port_order]

    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set band {}
      foreach item [lrange $by_height $first $last] {
        lappend band [lindex $item 1]
      }
      set band_height [expr {max($row_height, [lindex $by_height $first 0] - [lindex $by_height $last 0])}]
      set strip [expr {max($row_height, int(sqrt(3.0 * $band_height * [$core dx] / max(1, [llength $band]))))}]
      set order [scan_serpentine $band $strip]

      # never end a chain on the first stage of a synchroniser
      for {set last_ok [expr {[llength $order] - 1}]} {$last_ok > 0} {incr last_ok -1} {
        if {![regexp $sync_pattern [[lindex $order $last_ok] getName]]} {
          break
        }
      }
      set order [concat [lreplace $order $last_ok $last_ok] [list [lindex $order $last_ok]]]

      set index [lindex $port_order $chain 1]
      set previous [port_net "scan_in\[$index\]"]
      foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst Q]
      }
      connect_scan_out "scan_out\[$index\]" $previous
      puts [format "scan: chain %d (%s) %d flops, from %s to %s" $index $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }
}
