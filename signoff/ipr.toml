# The delivered layout: the wake change applied as a metal-only ECO on the spare-cell base.
# Its design file names the frozen RTL patched by eco/*.patch, a copy that make eco-rtl writes.
include = ["signoff/ipr.limits.toml", "signoff/ipr.bumps.toml", "signoff/ipr.common.toml"]
design = "build/eco/design.json"

# files.synth is the patched RTL synthesized as the base was; the layout is the ECO's
[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO joins spare cells by metal only. Its route reaches M4 at most and removes the old wire of
# each net whose pins changed, which takes three M5 shapes off one net; M6 and above are held.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V6", "V7", "V8"]
reason = "metal-only ECO of the branch wake change on the spare cells of the rebuilt base"

[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

# the base rebuilt from the committed files equals the base that was signed off
[[rebuilt]]
committed = "base/fingerprint.txt"
built = "build/flow/base_fingerprint.txt"
