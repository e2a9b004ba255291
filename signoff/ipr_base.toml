# The spare-cell base of release 1.2: the release 1.1 RTL (base/rtl) laid out with spare clusters.
# Its design file is the project's with base/rtl in place of rtl/.
include = ["signoff/ipr.limits.toml", "signoff/ipr.bumps.toml", "signoff/ipr.common.toml"]
name = "ipr_base"
design = "base/design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[rebuilt]]
committed = "base/fingerprint.txt"
built = "build/flow/base_fingerprint.txt"
