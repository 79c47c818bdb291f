# ---------------------------------------------------------------------------
# kcf.toml : sign-off configuration of the kcf block
# ---------------------------------------------------------------------------

include = ["signoff/kcf.limits.toml", "signoff/kcf_block.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/kcf.v"
def   = "build/flow/final/kcf.def"
gds   = "build/flow/final/kcf.gds"

# ---------------------------------------------------------------------------
# Committed views, written again by make signoff
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/kcf.lef"
built     = "build/handoff/kcf.lef"

[[rebuilt]]
committed = "views/kcf_*.lib"
built     = "build/handoff/kcf_*.lib"
