include = ["signoff/dsc_top.limits.toml", "signoff/dsc_top.common.toml"]
design = "design.json"

[files]
synth = "build/synth/dsc_top/synth.v"
def = "build/flow/dsc_top/final.def"
gds = "build/flow/dsc_top/final.gds"
