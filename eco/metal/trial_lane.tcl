# INVERTER PAIR
# Cut into _07954_ by cluster spare_c14: the net runs from _15715_ to _15719_/A1,
# in the FIFO's next-state logic of item_delayed_wrap.
rewire spare_c14_inv_2_0/A _07954_
rewire spare_c14_inv_2_0/Y spare_c14_inv_2_0_y
rewire spare_c14_inv_2_1/A spare_c14_inv_2_0_y
rewire spare_c14_inv_2_1/Y spare_c14_inv_2_1_y
rewire _15719_/A1 spare_c14_inv_2_1_y
