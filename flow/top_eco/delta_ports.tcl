# PORTS OF THE ADDED LOGIC
# Each port of the rounding delta names the register bits that it joins:
# old is a register's next state before the change, new its next state after,
# and q its output. The quarters' registers are new.
set delta_ports {}
foreach path {a b} offset {0 16} {
  lappend delta_ports \
    product_${path}_low_old  [list product_${path}_low 11 21 0 old] \
    product_${path}_low_new  [list product_${path}_low 11 21 0 new] \
    product_${path}_low      [list product_${path}_low 6 13 0 q] \
    product_${path}_middle   [list product_${path}_middle 0 7 0 q] \
    product_${path}_high     [list product_${path}_high 0 1 0 q] \
    quarters_${path}_next    [list scaled_${path}_quarters 0 1 0 new] \
    quarters_${path}         [list scaled_${path}_quarters 0 1 0 q] \
    weighted_${path}_low_old [list weighted_${path}_low 5 23 0 old] \
    weighted_${path}_low_new [list weighted_${path}_low 5 23 0 new] \
    scaled_${path}           [list scaled_${path} 0 4 0 q] \
    weight_${path}           [list weight_word 0 15 $offset q]
}

proc register_name {register bit} {
  return "u_pixel_path.$register\[$bit\]\$_DFF_P_"
}

# The name as synthesis gives it to a new register, with the bit's brackets
# escaped, since the DEF reads bare brackets as a bus index.
proc register_escaped_name {register bit} {
  return "u_pixel_path.$register\\\[$bit\\\]\$_DFF_P_"
}
