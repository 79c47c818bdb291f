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
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on the signal layers: every cell, pin, the outline and the grid's top layers stay as released"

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

# Every net of the change list, and no other
[[goal]]
figure = "nets_rerouted"
min    = 4
max    = 4

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# One cell of the ECO layout a size up must fail the frozen check.
[[fault]]
name  = "resized_cell"
build = "python3 scripts/resize_one.py build/eco/revision_2/final/kcf.def"
fails = "frozen"
needs = ["build/eco/revision_2/final/kcf.def", "build/flow/final/kcf.def"]
