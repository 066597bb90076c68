# Lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000

[limits]
ir_drop_pct = 1.5              # the partition's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.68            # one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68               # 115.2 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.26]

# Outline fixed at RTL freeze: core at 52% starting utilisation and 1.6:1, plus its margin
[[goal]]
figure = "die_area_um2"
max = 1356000
