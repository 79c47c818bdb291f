# ---------------------------------------------------------------------------
# kcf.toml : sign-off configuration of the kcf block
# ---------------------------------------------------------------------------

include = "signoff/kcf.limits.toml"
design  = "design.json"

# s_axil_aclk is clk divided by two at the boundary, edges aligned
related_clocks = [["clk", "s_axil_aclk"]]

[files]
synth = "build/flow/synth/kcf.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kcf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kcf_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros, with the project's own simulation models
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
