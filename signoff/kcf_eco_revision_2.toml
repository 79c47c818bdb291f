# ---------------------------------------------------------------------------
# kcf_eco_revision_2.toml : sign-off configuration of the revision_2 ECO
# ---------------------------------------------------------------------------

include = ["signoff/kcf.limits.toml", "signoff/kcf_block.toml"]
design  = "build/eco/revision_2/design.json"

# The reference netlist is the release synthesis with the changed cones
# from a synthesis of the patched RTL (make eco).
[files]
synth = "build/eco/revision_2/reference/kcf.v"
def   = "build/eco/revision_2/final/kcf.def"
gds   = "build/eco/revision_2/final/kcf.gds"

# ---------------------------------------------------------------------------
# Metal and vias only, on the release's routed layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/kcf.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "a metal-only change: every cell, pin and the outline stay as released"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
