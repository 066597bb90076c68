# INVERTER PAIR
# Cut into _03298_ by cluster spare_c07: the net runs from _12874_ to _12877_/A,
# in the pixel path's logic ahead of value_a.
rewire spare_c07_inv_2_0/A _03298_
rewire spare_c07_inv_2_0/Y spare_c07_inv_2_0_y
rewire spare_c07_inv_2_1/A spare_c07_inv_2_0_y
rewire spare_c07_inv_2_1/Y spare_c07_inv_2_1_y
rewire _12877_/A spare_c07_inv_2_1_y
