# Top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.68            # one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68               # 115.2 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_events_per_cycle"   # FIGURE events_per_cycle from the workload run
min = 4.0

[[goal]]
figure = "bench_pixel_latency_cycles"         # FIGURE pixel_latency_cycles: worst frame, last counter write to first pixel word
max = 48

[[goal]]
figure = "bench_event_latency_margin_cycles"  # FIGURE event_latency_margin_cycles: 9 + WINDOW_DEPTH less the worst event latency, FIFO empty
min = 0

# Outline fixed at RTL freeze: four partitions with channels of at most 30 um, and the east region
[[goal]]
figure = "die_area_um2"
max = 7850000
