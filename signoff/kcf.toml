# ---------------------------------------------------------------------------
# kcf.toml : sign-off configuration of the kcf block
# ---------------------------------------------------------------------------

include = "signoff/kcf.limits.toml"
design  = "design.json"

# s_axil_aclk is clk divided by two at the boundary, edges aligned
related_clocks = [["clk", "s_axil_aclk"]]

[files]
synth = "build/flow/synth/kcf.v"
def   = "build/flow/final/kcf.def"
gds   = "build/flow/final/kcf.gds"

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
# Ports that carry no logic
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access answers OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awprot", "s_axil_arprot"]
reason = "the protection type is accepted and ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words decoded from address bits 11 to 2"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable field lies above bit 15, and the WC counters clear on any write with a byte strobe set"

# ---------------------------------------------------------------------------
# Committed views, written again by make signoff
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/kcf.lef"
built     = "build/handoff/kcf.lef"

[[rebuilt]]
committed = "views/kcf_*.lib"
built     = "build/handoff/kcf_*.lib"

# ---------------------------------------------------------------------------
# Goals of release 1.1
# ---------------------------------------------------------------------------

# Logic power on the workload, 20% below the 51.1 mW of release 1.0
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 40.9

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"

# The SoC grid crosses the block on east-west straps 40 um apart, centred
# on the die, and joins every M9 pin where it crosses it.
# Written by scripts/power_sources.py from the routed DEF.
sources.VDD = [
    ["M9",   6.280,  11.665],
    ["M9",   6.280,  51.665],
    ["M9",   6.280,  91.665],
    ["M9",   6.280, 131.665],
    ["M9",   6.280, 171.665],
    ["M9",  17.080,  11.665],
    ["M9",  17.080,  51.665],
    ["M9",  17.080,  91.665],
    ["M9",  17.080, 131.665],
    ["M9",  17.080, 171.665],
    ["M9",  27.880,  11.665],
    ["M9",  27.880,  51.665],
    ["M9",  27.880,  91.665],
    ["M9",  27.880, 131.665],
    ["M9",  27.880, 171.665],
    ["M9",  38.680,  11.665],
    ["M9",  38.680,  51.665],
    ["M9",  38.680,  91.665],
    ["M9",  38.680, 131.665],
    ["M9",  38.680, 171.665],
    ["M9",  49.480,  11.665],
    ["M9",  49.480,  51.665],
    ["M9",  49.480,  91.665],
    ["M9",  49.480, 131.665],
    ["M9",  49.480, 171.665],
    ["M9",  60.280,  11.665],
    ["M9",  60.280,  51.665],
    ["M9",  60.280,  91.665],
    ["M9",  60.280, 131.665],
    ["M9",  60.280, 171.665],
    ["M9",  71.080,  11.665],
    ["M9",  71.080,  51.665],
    ["M9",  71.080,  91.665],
    ["M9",  71.080, 131.665],
    ["M9",  71.080, 171.665],
    ["M9",  81.880,  11.665],
    ["M9",  81.880,  51.665],
    ["M9",  81.880,  91.665],
    ["M9",  81.880, 131.665],
    ["M9",  81.880, 171.665],
    ["M9",  92.680,  11.665],
    ["M9",  92.680,  51.665],
    ["M9",  92.680,  91.665],
    ["M9",  92.680, 131.665],
    ["M9",  92.680, 171.665],
    ["M9", 103.480,  11.665],
    ["M9", 103.480,  51.665],
    ["M9", 103.480,  91.665],
    ["M9", 103.480, 131.665],
    ["M9", 103.480, 171.665],
    ["M9", 114.280,  11.665],
    ["M9", 114.280,  51.665],
    ["M9", 114.280,  91.665],
    ["M9", 114.280, 131.665],
    ["M9", 114.280, 171.665],
    ["M9", 125.080,  11.665],
    ["M9", 125.080,  51.665],
    ["M9", 125.080,  91.665],
    ["M9", 125.080, 131.665],
    ["M9", 125.080, 171.665],
    ["M9", 135.880,  11.665],
    ["M9", 135.880,  51.665],
    ["M9", 135.880,  91.665],
    ["M9", 135.880, 131.665],
    ["M9", 135.880, 171.665],
    ["M9", 146.680,  11.665],
    ["M9", 146.680,  51.665],
    ["M9", 146.680,  91.665],
    ["M9", 146.680, 131.665],
    ["M9", 146.680, 171.665],
    ["M9", 157.480,  11.665],
    ["M9", 157.480,  51.665],
    ["M9", 157.480,  91.665],
    ["M9", 157.480, 131.665],
    ["M9", 157.480, 171.665],
    ["M9", 168.280,  11.665],
    ["M9", 168.280,  51.665],
    ["M9", 168.280,  91.665],
    ["M9", 168.280, 131.665],
    ["M9", 168.280, 171.665],
    ["M9", 179.080,  11.665],
    ["M9", 179.080,  51.665],
    ["M9", 179.080,  91.665],
    ["M9", 179.080, 131.665],
    ["M9", 179.080, 171.665],
    ["M9", 189.880,  11.665],
    ["M9", 189.880,  51.665],
    ["M9", 189.880,  91.665],
    ["M9", 189.880, 131.665],
    ["M9", 189.880, 171.665],
    ["M9", 200.680,  11.665],
    ["M9", 200.680,  51.665],
    ["M9", 200.680,  91.665],
    ["M9", 200.680, 131.665],
    ["M9", 200.680, 171.665],
    ["M9", 211.480,  11.665],
    ["M9", 211.480,  51.665],
    ["M9", 211.480,  91.665],
    ["M9", 211.480, 131.665],
    ["M9", 211.480, 171.665],
    ["M9", 222.280,  11.665],
    ["M9", 222.280,  51.665],
    ["M9", 222.280,  91.665],
    ["M9", 222.280, 131.665],
    ["M9", 222.280, 171.665],
    ["M9", 233.080,  11.665],
    ["M9", 233.080,  51.665],
    ["M9", 233.080,  91.665],
    ["M9", 233.080, 131.665],
    ["M9", 233.080, 171.665],
    ["M9", 243.880,  11.665],
    ["M9", 243.880,  51.665],
    ["M9", 243.880,  91.665],
    ["M9", 243.880, 131.665],
    ["M9", 243.880, 171.665],
    ["M9", 254.680,  11.665],
    ["M9", 254.680,  51.665],
    ["M9", 254.680,  91.665],
    ["M9", 254.680, 131.665],
    ["M9", 254.680, 171.665],
    ["M9", 265.480,  11.665],
    ["M9", 265.480,  51.665],
    ["M9", 265.480,  91.665],
    ["M9", 265.480, 131.665],
    ["M9", 265.480, 171.665],
    ["M9", 276.280,  11.665],
    ["M9", 276.280,  51.665],
    ["M9", 276.280,  91.665],
    ["M9", 276.280, 131.665],
    ["M9", 276.280, 171.665],
    ["M9", 287.080,  11.665],
    ["M9", 287.080,  51.665],
    ["M9", 287.080,  91.665],
    ["M9", 287.080, 131.665],
    ["M9", 287.080, 171.665],
    ["M9", 297.880,  11.665],
    ["M9", 297.880,  51.665],
    ["M9", 297.880,  91.665],
    ["M9", 297.880, 131.665],
    ["M9", 297.880, 171.665],
    ["M9", 308.680,  11.665],
    ["M9", 308.680,  51.665],
    ["M9", 308.680,  91.665],
    ["M9", 308.680, 131.665],
    ["M9", 308.680, 171.665],
    ["M9", 319.480,  11.665],
    ["M9", 319.480,  51.665],
    ["M9", 319.480,  91.665],
    ["M9", 319.480, 131.665],
    ["M9", 319.480, 171.665],
    ["M9", 330.280,  11.665],
    ["M9", 330.280,  51.665],
    ["M9", 330.280,  91.665],
    ["M9", 330.280, 131.665],
    ["M9", 330.280, 171.665],
    ["M9", 341.080,  11.665],
    ["M9", 341.080,  51.665],
    ["M9", 341.080,  91.665],
    ["M9", 341.080, 131.665],
    ["M9", 341.080, 171.665],
    ["M9", 351.880,  11.665],
    ["M9", 351.880,  51.665],
    ["M9", 351.880,  91.665],
    ["M9", 351.880, 131.665],
    ["M9", 351.880, 171.665],
    ["M9", 362.680,  11.665],
    ["M9", 362.680,  51.665],
    ["M9", 362.680,  91.665],
    ["M9", 362.680, 131.665],
    ["M9", 362.680, 171.665],
]
sources.VSS = [
    ["M9",   3.080,  11.665],
    ["M9",   3.080,  51.665],
    ["M9",   3.080,  91.665],
    ["M9",   3.080, 131.665],
    ["M9",   3.080, 171.665],
    ["M9",  13.880,  11.665],
    ["M9",  13.880,  51.665],
    ["M9",  13.880,  91.665],
    ["M9",  13.880, 131.665],
    ["M9",  13.880, 171.665],
    ["M9",  24.680,  11.665],
    ["M9",  24.680,  51.665],
    ["M9",  24.680,  91.665],
    ["M9",  24.680, 131.665],
    ["M9",  24.680, 171.665],
    ["M9",  35.480,  11.665],
    ["M9",  35.480,  51.665],
    ["M9",  35.480,  91.665],
    ["M9",  35.480, 131.665],
    ["M9",  35.480, 171.665],
    ["M9",  46.280,  11.665],
    ["M9",  46.280,  51.665],
    ["M9",  46.280,  91.665],
    ["M9",  46.280, 131.665],
    ["M9",  46.280, 171.665],
    ["M9",  57.080,  11.665],
    ["M9",  57.080,  51.665],
    ["M9",  57.080,  91.665],
    ["M9",  57.080, 131.665],
    ["M9",  57.080, 171.665],
    ["M9",  67.880,  11.665],
    ["M9",  67.880,  51.665],
    ["M9",  67.880,  91.665],
    ["M9",  67.880, 131.665],
    ["M9",  67.880, 171.665],
    ["M9",  78.680,  11.665],
    ["M9",  78.680,  51.665],
    ["M9",  78.680,  91.665],
    ["M9",  78.680, 131.665],
    ["M9",  78.680, 171.665],
    ["M9",  89.480,  11.665],
    ["M9",  89.480,  51.665],
    ["M9",  89.480,  91.665],
    ["M9",  89.480, 131.665],
    ["M9",  89.480, 171.665],
    ["M9", 100.280,  11.665],
    ["M9", 100.280,  51.665],
    ["M9", 100.280,  91.665],
    ["M9", 100.280, 131.665],
    ["M9", 100.280, 171.665],
    ["M9", 111.080,  11.665],
    ["M9", 111.080,  51.665],
    ["M9", 111.080,  91.665],
    ["M9", 111.080, 131.665],
    ["M9", 111.080, 171.665],
    ["M9", 121.880,  11.665],
    ["M9", 121.880,  51.665],
    ["M9", 121.880,  91.665],
    ["M9", 121.880, 131.665],
    ["M9", 121.880, 171.665],
    ["M9", 132.680,  11.665],
    ["M9", 132.680,  51.665],
    ["M9", 132.680,  91.665],
    ["M9", 132.680, 131.665],
    ["M9", 132.680, 171.665],
    ["M9", 143.480,  11.665],
    ["M9", 143.480,  51.665],
    ["M9", 143.480,  91.665],
    ["M9", 143.480, 131.665],
    ["M9", 143.480, 171.665],
    ["M9", 154.280,  11.665],
    ["M9", 154.280,  51.665],
    ["M9", 154.280,  91.665],
    ["M9", 154.280, 131.665],
    ["M9", 154.280, 171.665],
    ["M9", 165.080,  11.665],
    ["M9", 165.080,  51.665],
    ["M9", 165.080,  91.665],
    ["M9", 165.080, 131.665],
    ["M9", 165.080, 171.665],
    ["M9", 175.880,  11.665],
    ["M9", 175.880,  51.665],
    ["M9", 175.880,  91.665],
    ["M9", 175.880, 131.665],
    ["M9", 175.880, 171.665],
    ["M9", 186.680,  11.665],
    ["M9", 186.680,  51.665],
    ["M9", 186.680,  91.665],
    ["M9", 186.680, 131.665],
    ["M9", 186.680, 171.665],
    ["M9", 197.480,  11.665],
    ["M9", 197.480,  51.665],
    ["M9", 197.480,  91.665],
    ["M9", 197.480, 131.665],
    ["M9", 197.480, 171.665],
    ["M9", 208.280,  11.665],
    ["M9", 208.280,  51.665],
    ["M9", 208.280,  91.665],
    ["M9", 208.280, 131.665],
    ["M9", 208.280, 171.665],
    ["M9", 219.080,  11.665],
    ["M9", 219.080,  51.665],
    ["M9", 219.080,  91.665],
    ["M9", 219.080, 131.665],
    ["M9", 219.080, 171.665],
    ["M9", 229.880,  11.665],
    ["M9", 229.880,  51.665],
    ["M9", 229.880,  91.665],
    ["M9", 229.880, 131.665],
    ["M9", 229.880, 171.665],
    ["M9", 240.680,  11.665],
    ["M9", 240.680,  51.665],
    ["M9", 240.680,  91.665],
    ["M9", 240.680, 131.665],
    ["M9", 240.680, 171.665],
    ["M9", 251.480,  11.665],
    ["M9", 251.480,  51.665],
    ["M9", 251.480,  91.665],
    ["M9", 251.480, 131.665],
    ["M9", 251.480, 171.665],
    ["M9", 262.280,  11.665],
    ["M9", 262.280,  51.665],
    ["M9", 262.280,  91.665],
    ["M9", 262.280, 131.665],
    ["M9", 262.280, 171.665],
    ["M9", 273.080,  11.665],
    ["M9", 273.080,  51.665],
    ["M9", 273.080,  91.665],
    ["M9", 273.080, 131.665],
    ["M9", 273.080, 171.665],
    ["M9", 283.880,  11.665],
    ["M9", 283.880,  51.665],
    ["M9", 283.880,  91.665],
    ["M9", 283.880, 131.665],
    ["M9", 283.880, 171.665],
    ["M9", 294.680,  11.665],
    ["M9", 294.680,  51.665],
    ["M9", 294.680,  91.665],
    ["M9", 294.680, 131.665],
    ["M9", 294.680, 171.665],
    ["M9", 305.480,  11.665],
    ["M9", 305.480,  51.665],
    ["M9", 305.480,  91.665],
    ["M9", 305.480, 131.665],
    ["M9", 305.480, 171.665],
    ["M9", 316.280,  11.665],
    ["M9", 316.280,  51.665],
    ["M9", 316.280,  91.665],
    ["M9", 316.280, 131.665],
    ["M9", 316.280, 171.665],
    ["M9", 327.080,  11.665],
    ["M9", 327.080,  51.665],
    ["M9", 327.080,  91.665],
    ["M9", 327.080, 131.665],
    ["M9", 327.080, 171.665],
    ["M9", 337.880,  11.665],
    ["M9", 337.880,  51.665],
    ["M9", 337.880,  91.665],
    ["M9", 337.880, 131.665],
    ["M9", 337.880, 171.665],
    ["M9", 348.680,  11.665],
    ["M9", 348.680,  51.665],
    ["M9", 348.680,  91.665],
    ["M9", 348.680, 131.665],
    ["M9", 348.680, 171.665],
    ["M9", 359.480,  11.665],
    ["M9", 359.480,  51.665],
    ["M9", 359.480,  91.665],
    ["M9", 359.480, 131.665],
    ["M9", 359.480, 171.665],
]
