# Release 1.1: the rounding ECO on release 1.0's routed top.
include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.common.toml"]
name = "dsc_top_eco"
design = "build/eco/src/design.json"

[files]
synth = "build/synth/dsc_top_eco/synth.v"
def = "build/flow/dsc_top_eco/final.def"
gds = "build/flow/dsc_top_eco/final.gds"

[frozen]
start = "build/flow/dsc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# TARGETS
[[goal]]
figure = "bench_pixel_error_mcounts"   # FIGURE pixel_error_mcounts: mean error of unsaturated pixel counts, in 1/1000 count
min = -500
max = 500

[[goal]]
figure = "bench_events_per_cycle"
min = 4.0

[[goal]]
figure = "bench_pixel_latency_cycles"
min = 38
max = 38

[[goal]]
figure = "bench_event_latency_margin_cycles"
min = 3

# Four incrementers of 16, 16, 20 and 20 cells, and room for the repair's buffers
[[goal]]
figure = "cells_added"
max = 100

# FAULTS
# The patched RTL without the rounding half in the count slice must fail the bench.
[[fault]]
name = "rounding_half_dropped"
build = "sed -i 's/ + 22.d8192;/;/' build/eco/src/rtl/top/dsc_pixel_path.v"
fails = "bench"

# A rounding half one short differs only where a count product ends exactly on a half.
[[fault]]
name = "rounding_half_one_short"
build = "sed -i 's/ + 22.d8192;/ + 22'\\''d8191;/' build/eco/src/rtl/top/dsc_pixel_path.v"
fails = "bench"
