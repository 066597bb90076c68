include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.common.toml"]
design = "design.json"

[files]
synth = "build/synth/dsc_top/synth.v"
def = "build/flow/dsc_top/final.def"
gds = "build/flow/dsc_top/final.gds"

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
