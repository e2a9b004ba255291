# The spare-cell base: the frozen RTL in rtl/ laid out with spare clusters.
include = ["signoff/ipr.limits.toml", "signoff/ipr.bumps.toml", "signoff/ipr.common.toml"]
name = "ipr_base"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[rebuilt]]
committed = "base/fingerprint.txt"
built = "build/flow/base_fingerprint.txt"
