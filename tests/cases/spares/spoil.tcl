read_db $::env(SPOIL_DB)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spoil: no instance $name"
  }
  return $inst
}

# The database refuses edits of dont_touch cells, so that is cleared on each
# spare before it is changed.
switch $::env(SPOIL_CASE) {
  cluster_removed {
    # Cluster 5 taken out whole. Its flop's place in the chain is closed
    # behind it, so only the cluster itself is missing.
    set cluster spare_c05
    set flop [find_inst ${cluster}_flop]
    set before [[$flop findITerm SCD] getNet]
    set after [[$flop findITerm Q] getNet]
    foreach iterm [$after getITerms] {
      if {[$iterm getInst] ne $flop} {
        $iterm disconnect
        $iterm connect $before
      }
    }
    foreach bterm [$after getBTerms] {
      $bterm disconnect
      $bterm connect $before
    }
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match ${cluster}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    foreach net [$block getNets] {
      if {[string match ${cluster}_* [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    puts "spoil: $removed cells of $cluster removed"
  }
  input_floating {
    set inst [find_inst spare_c03_nand2_1_1]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm B]
    if {[$iterm getNet] eq "NULL"} {
      error "spoil: spare_c03_nand2_1_1/B is already open"
    }
    $iterm disconnect
    $inst setDoNotTouch 1
    puts "spoil: spare_c03_nand2_1_1/B disconnected"
  }
  default {
    error "spoil: no case $::env(SPOIL_CASE)"
  }
}

write_db $::env(SPOIL_OUT)
