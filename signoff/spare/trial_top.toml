# Trial of the metal-only stage on the top of the spare-cell base (the specification, section
# The metal-only stage): a spare inverter pair cut into one net, on the base's routed layout,
# around the base's lanes.
include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.common.toml"]
name = "dsc_top_trial"
design = "build/spare/src/design.json"

[files]
synth = "build/synth/dsc_top_lp/synth.v"
def = "build/flow/dsc_top_trial/final.def"
gds = "build/flow/dsc_top_trial/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_top.shift.sdc"]

# The base's routed lane, its views and the report of its whole run.
[vars]
lane_views = "build/flow/dsc_lane_spare/views"
lane_report = "build/signoff/dsc_lane_spare/report.json"

[[macro]]
name = "dsc_lane"
lef = "$lane_views/dsc_lane.lef"
gds = "build/flow/dsc_lane_spare/final.gds"
lib = { slow = "$lane_views/dsc_lane_slow.lib", typical = "$lane_views/dsc_lane_typ.lib", fast = "$lane_views/dsc_lane_fast.lib" }
report = "$lane_report"

[frozen]
start = "build/flow/dsc_top_spare/final.def"
keep = ["base_layers", "clock_tree", "logic", "pins", "outline"]
reason = "a metal-only change of the base: it rewires spare cells and routes the changed nets, so every cell, fill cell and place, the clock tree, the pins and the outline stay, and the logic differs by one inverter pair"

# TARGETS
[[goal]]
figure = "power_mw"            # 15% below release 1.3's 80.89 mW
max = 68.75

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
# Each changes the base's design; the bench must fail on each.
[[fault]]
name = "count_half_dropped"
build = "sed -i 's/ + 22.d2048;/;/' build/spare/src/rtl/top/dsc_pixel_path.v"
fails = "bench"

[[fault]]
name = "count_half_one_short"
build = "sed -i 's/ + 22.d2048;/ + 22'\\''d2047;/' build/spare/src/rtl/top/dsc_pixel_path.v"
fails = "bench"

# Release 1.1's weight arithmetic with the count half of 1.2
[[fault]]
name = "quarters_share_dropped"
build = "sed -i 's/ + {8.d0, quarters_[ab]_share}//' build/spare/src/rtl/top/dsc_pixel_path.v"
fails = "bench"
