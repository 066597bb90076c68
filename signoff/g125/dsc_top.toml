# The 125 MHz grade of the top, rebuilt from RTL at 8.000 ns inside release 1.0's outline,
# around the grade's lanes.
include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.common.toml"]
name = "dsc_top_125"
design = "build/g125/src/design.json"

[files]
synth = "build/synth/dsc_top_125/synth.v"
def = "build/flow/dsc_top_125/final.def"
gds = "build/flow/dsc_top_125/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g125/dsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g125/dsc_top.shift.sdc"]

# The routed lane's views; the early checks before it is routed take the views written
# from its global routes (-D lane_views=build/flow/dsc_lane_125/early_views).
[vars]
lane_views = "build/flow/dsc_lane_125/views"

[[macro]]
name = "dsc_lane"
lef = "$lane_views/dsc_lane.lef"
gds = "build/flow/dsc_lane_125/final.gds"
lib = { slow = "$lane_views/dsc_lane_slow.lib", typical = "$lane_views/dsc_lane_typ.lib", fast = "$lane_views/dsc_lane_fast.lib" }
report = "build/signoff/dsc_lane_125/report.json"

[frozen]
start = "build/flow/dsc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for release 1.0's top: same die, core, pin shapes and pin order"

# TARGETS
[[goal]]
figure = "period_clk_core_ns"
max = 8.0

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

# FAULTS
# Each changes the grade's design; the bench must fail on each.
[[fault]]
name = "count_half_dropped"
build = "sed -i 's/ + 22.d2048;/;/' build/g125/src/rtl/top/dsc_pixel_path.v"
fails = "bench"

[[fault]]
name = "count_half_one_short"
build = "sed -i 's/ + 22.d2048;/ + 22'\\''d2047;/' build/g125/src/rtl/top/dsc_pixel_path.v"
fails = "bench"

# Release 1.1's weight arithmetic with the count half of 1.2
[[fault]]
name = "quarters_share_dropped"
build = "sed -i 's/ + {8.d0, quarters_[ab]_share}//' build/g125/src/rtl/top/dsc_pixel_path.v"
fails = "bench"
