# RELEASE 1.0 FLOORPLAN

# Reads die, core, signal pins and fixed macros from a DEF. The core is what the
# rows and the macros cover together, since rows are cut around the macros.
proc read_reference {def} {
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "reference: no units in $def"
  }
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
    error "reference: no die area in $def"
  }
  set reference [dict create units $units die [list $x0 $y0 $x1 $y1]]

  set core [list $x1 $y1 $x0 $y0]
  foreach {- site x y orient columns rows step_x step_y} [regexp -all -inline \
      {ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;} $text] {
    set height [expr {[[find_site $site] getHeight] * $units / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set core [grow $core [list $x $y [expr {$x + $columns * $step_x}] [expr {$y + $height}]]]
  }

  set macros {}
  if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
    error "reference: no components in $def"
  }
  foreach {- name master x y orient} [regexp -all -inline \
      {\n\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;} $components] {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master ne "NULL" && [$db_master isBlock]} {
      lappend macros [list $name $master $x $y $orient]
      set width [expr {[$db_master getWidth] * $units / [[ord::get_db_block] getDbUnitsPerMicron]}]
      set height [expr {[$db_master getHeight] * $units / [[ord::get_db_block] getDbUnitsPerMicron]}]
      if {$orient in {W E FW FE}} {
        lassign [list $height $width] width height
      }
      set core [grow $core [list $x $y [expr {$x + $width}] [expr {$y + $height}]]]
    }
  }
  dict set reference core $core
  dict set reference macros $macros

  set pins {}
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    error "reference: no pins in $def"
  }
  foreach entry [split $pin_text ";"] {
    if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
      continue
    }
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    if {[llength $shapes] != 6 || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> - px py orient]} {
      error "reference: pin $name is not one placed shape"
    }
    if {$orient ne "N"} {
      error "reference: pin $name is placed $orient, only N is read"
    }
    lassign $shapes - layer x0 y0 x1 y1
    lappend pins [list [string map {\\ {}} $name] $layer \
      [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]
  }
  dict set reference pins $pins
  return $reference
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "reference: no site $name"
}

proc grow {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other a0 b0 a1 b1
  return [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
}

# Die and core of the reference, in microns.
proc reference_floorplan {reference} {
  set units [dict get $reference units]
  set microns {}
  foreach key {die core} {
    lappend microns [lmap value [dict get $reference $key] {expr {double($value) / $units}}]
  }
  lassign $microns die core
  initialize_floorplan -site CoreSite -die_area $die -core_area $core
  puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um from the reference" \
    [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}] \
    [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}]]
}

# Each block instance of the netlist takes the reference's place and orientation.
proc reference_macros {reference} {
  set block [ord::get_db_block]
  set orientations {N R0 S R180 FS MX FN MY W R90 E R270 FW MXR90 FE MYR90}
  set units [dict get $reference units]
  set placed 0
  foreach macro [dict get $reference macros] {
    lassign $macro name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "reference: no instance $name of $master in the netlist"
    }
    place_macro -macro_name $name -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -orientation [dict get $orientations $orient] -exact
    incr placed
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "reference: macro [$inst getName] has no place in the reference"
    }
  }
  puts "floorplan: $placed macros placed as in the reference"
}

# Each signal pin gets the reference's shape, exactly, and is fixed.
proc reference_pins {reference} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set scale [expr {double([$block getDbUnitsPerMicron]) / [dict get $reference units]}]
  set placed {}
  foreach pin [dict get $reference pins] {
    lassign $pin name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "reference: pin $name is no port of the netlist"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
    $bpin setPlacementStatus FIRM
    lappend placed $name
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
      error "reference: port [$bterm getName] has no pin in the reference"
    }
  }
  puts "floorplan: [llength $placed] pins placed as in the reference"
}
