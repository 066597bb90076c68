# SPARE PLAN
# The fixed plan of the spare cells of both levels (specification, section Spare
# cells). The spare stage builds it and stops if the layout would need another
# count, and the spare report judges the layout against it. Both read this file,
# which holds only lines of the form 'set NAME VALUE' and 'set NAME {...}'.

# One cluster's logic spares, as cell and count: the kinds that the revision's
# synthesized netlists use most, at drive 1, with the inverters and the buffer
# at drive 2 and 4.
set spare_mix {
  sg13g2_inv_2 2
  sg13g2_buf_4 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
}

# Unconnected antenna diodes, for an ECO net that breaks the antenna rule.
set spare_diode sg13g2_antennanp
set spare_diodes 2

# The spare flop under the spare clock gate, a branch of the free tree of the
# cluster's clock, with its enable tied high and its test enable on scan_en.
set spare_flop sg13g2_sdfrbpq_1
set spare_gate sg13g2_slgcp_1

# Every spare input is tied: low for logic inputs and the flop's D, high for the
# flop's reset and the gate's enable. No tie drives more than the kit's fanout
# limit.
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_loads 8

# A regular grid over the level's core (in the top, the core east of the
# partitions), at about spare_pitch um both ways. In the lane a cluster stands
# in every square that holds logic at placement. In the top it stands in every
# square whose centre lies on rows, because the hold and repair cells that come
# after the spares fill the rows along the partitions' pins. A logic cell then
# has a cluster within about spare_reach_limit um, Manhattan, which the spare
# report holds it to.
set spare_pitch 200.0
set spare_reach_limit 200.0

# The count that the grid gives on each level's placement, fixed before the
# first layout of the base.
set spare_squares {dsc_lane logic dsc_top rows}
set spare_clusters {dsc_lane 26 dsc_top 51}
