# RESULTS

source [file join [file dirname [info script]] misses.tcl]

set failures 0
set results 0

# One line a measured item, with its limit written as the comparison that must hold.
# A check that loaded its listed misses (misses_load) gives an item that fails at
# its listed figure MISS, with the cause; a note on the row precedes a FAIL.
proc result {name value limit ok} {
  global failures results
  incr results
  lassign [misses_judge $name $value $limit $ok] verdict note
  switch $verdict {
    pass {
      puts "TARGET $name $value $limit PASS"
    }
    miss {
      puts "TARGET $name $value $limit MISS ($note)"
    }
    default {
      if {$note ne ""} {
        puts "listed misses: $name $note"
      }
      puts "TARGET $name $value $limit FAIL"
      incr failures
    }
  }
}

# An item that could not be measured fails with the reason on the line before.
proc unmeasured {name limit reason} {
  puts "not measured: $reason"
  result $name missing $limit 0
}

proc need_file {name limit file} {
  if {[file readable $file]} {
    return 1
  }
  unmeasured $name $limit "missing input $file"
  return 0
}

proc finish {} {
  global failures results
  foreach message [misses_close] {
    puts "listed misses: $message"
    puts "TARGET listed_misses pending - FAIL"
    incr failures
  }
  if {$results == 0} {
    puts "no result"
    exit 1
  }
  exit [expr {$failures > 0}]
}

proc value {number} {
  return [format %.3f $number]
}

# LAYOUT

# A database of the flow, or a DEF, which a test can edit; a DEF of the top
# also needs the lane's abstract in BLOCK_LEFS.
proc load_layout {file} {
  if {![file readable $file]} {
    error "missing input $file"
  }
  if {[file extension $file] eq ".odb"} {
    read_db $file
    return
  }
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  read_def $file
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
