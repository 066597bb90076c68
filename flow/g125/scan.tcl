source [file dirname $::env(FLOW_DIR)]/scan.tcl

# RESET NETS
# The top's reset pins, their buffers and the synchronisers' net that the floorplan
# builds are held as built once the chains are stitched, since stitching rewires the
# synchronisers' scan inputs. A lane has none of them.
rename scan_stitch stitch_chains
proc scan_stitch {args} {
  stitch_chains {*}$args
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match reset_port* $name] && ![string match reset_bypass* $name]} {
      continue
    }
    $inst setDoNotTouch 1
    if {[string match reset_port* $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
          incr held
        }
      }
    }
  }
  puts "scan: $held reset nets held as built"
}
