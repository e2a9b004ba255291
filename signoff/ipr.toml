# The delivered layout, built from rtl/ to GDS
include = ["signoff/ipr.limits.toml", "signoff/ipr.bumps.toml", "signoff/ipr.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"
