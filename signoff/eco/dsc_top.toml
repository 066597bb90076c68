# Release 1.2: the rounding ECO on release 1.0's routed top.
include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.common.toml"]
name = "dsc_top_eco"
design = "build/eco/src/design.json"

[files]
synth = "build/synth/dsc_top_eco/synth.v"
def = "build/flow/dsc_top_eco/final.def"
gds = "build/flow/dsc_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_top.shift.sdc"]

[[macro]]
name = "dsc_lane"
lef = "build/flow/dsc_lane/views/dsc_lane.lef"
gds = "build/flow/dsc_lane/final.gds"
lib = { slow = "build/flow/dsc_lane/views/dsc_lane_slow.lib", typical = "build/flow/dsc_lane/views/dsc_lane_typ.lib", fast = "build/flow/dsc_lane/views/dsc_lane_fast.lib" }

[frozen]
start = "build/flow/dsc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_pixel_path.scaled_a_quarters*", "u_pixel_path.scaled_b_quarters*", "clkbuf_leaf_quarters_*"]
reason = "the registers of bits 13:12 of the scaled counts are new sinks of the path clock; every leaf of that clock drives the fanout limit of 8, so they hang on two new leaf buffers on the branch nets of their neighbours' leaves"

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

# The plan's 503 cells of added logic and 4 registers with their 4 ties and 2 leaf buffers,
# and room for buffers in front of the added logic's inputs and for the repair's
[[goal]]
figure = "cells_added"
max = 560

# FAULTS
# Each changes the 1.2 design; the bench must fail on each.
[[fault]]
name = "count_half_dropped"
build = "sed -i 's/ + 22.d2048;/;/' build/eco/src/rtl/top/dsc_pixel_path.v"
fails = "bench"

[[fault]]
name = "count_half_one_short"
build = "sed -i 's/ + 22.d2048;/ + 22'\\''d2047;/' build/eco/src/rtl/top/dsc_pixel_path.v"
fails = "bench"

# Release 1.1's weight arithmetic with the count half of 1.2
[[fault]]
name = "quarters_share_dropped"
build = "sed -i 's/ + {8.d0, quarters_[ab]_share}//' build/eco/src/rtl/top/dsc_pixel_path.v"
fails = "bench"
