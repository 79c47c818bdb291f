# ---------------------------------------------------------------------------
# kcf_block.toml : modes, macros, power and goals of every kcf layout
# ---------------------------------------------------------------------------

# Shared by the release and its ECOs, which differ only in their files.

# s_axil_aclk is clk divided by two at the boundary, edges aligned
related_clocks = [["clk", "s_axil_aclk"]]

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

# The SoC grid joins each M9 pin at its two ends alone, the least that an
# SoC can offer. make ir-feeds gives the drop under two other feeds.
# Written by scripts/power_sources.py from the routed DEF.
sources.VDD = [
    ["M9",   6.280,   1.071],
    ["M9",   6.280, 182.259],
    ["M9",   9.205,   1.071],
    ["M9",   9.205, 182.259],
    ["M9",  17.080,   1.071],
    ["M9",  17.080, 182.259],
    ["M9",  20.005,   1.071],
    ["M9",  20.005, 182.259],
    ["M9",  27.880,   1.071],
    ["M9",  27.880, 182.259],
    ["M9",  30.805,   1.071],
    ["M9",  30.805, 182.259],
    ["M9",  38.680,   1.071],
    ["M9",  38.680, 182.259],
    ["M9",  41.605,   1.071],
    ["M9",  41.605, 182.259],
    ["M9",  49.480,   1.071],
    ["M9",  49.480, 182.259],
    ["M9",  52.405,   1.071],
    ["M9",  52.405, 182.259],
    ["M9",  60.280,   1.071],
    ["M9",  60.280, 182.259],
    ["M9",  63.205,   1.071],
    ["M9",  63.205, 182.259],
    ["M9",  71.080,   1.071],
    ["M9",  71.080, 182.259],
    ["M9",  74.005,   1.071],
    ["M9",  74.005, 182.259],
    ["M9",  81.880,   1.071],
    ["M9",  81.880, 182.259],
    ["M9",  84.805,   1.071],
    ["M9",  84.805, 182.259],
    ["M9",  92.680,   1.071],
    ["M9",  92.680, 182.259],
    ["M9",  95.605,   1.071],
    ["M9",  95.605, 182.259],
    ["M9", 103.480,   1.071],
    ["M9", 103.480, 182.259],
    ["M9", 106.405,   1.071],
    ["M9", 106.405, 182.259],
    ["M9", 114.280,   1.071],
    ["M9", 114.280, 182.259],
    ["M9", 117.205,   1.071],
    ["M9", 117.205, 182.259],
    ["M9", 125.080,   1.071],
    ["M9", 125.080, 182.259],
    ["M9", 128.005,   1.071],
    ["M9", 128.005, 182.259],
    ["M9", 135.880,   1.071],
    ["M9", 135.880, 182.259],
    ["M9", 138.805,   1.071],
    ["M9", 138.805, 182.259],
    ["M9", 146.680,   1.071],
    ["M9", 146.680, 182.259],
    ["M9", 149.605,   1.071],
    ["M9", 149.605, 182.259],
    ["M9", 157.480,   1.071],
    ["M9", 157.480, 182.259],
    ["M9", 160.405,   1.071],
    ["M9", 160.405, 182.259],
    ["M9", 168.280,   1.071],
    ["M9", 168.280, 182.259],
    ["M9", 171.205,   1.071],
    ["M9", 171.205, 182.259],
    ["M9", 179.080,   1.071],
    ["M9", 179.080, 182.259],
    ["M9", 182.005,   1.071],
    ["M9", 182.005, 182.259],
    ["M9", 189.880,   1.071],
    ["M9", 189.880, 182.259],
    ["M9", 192.805,   1.071],
    ["M9", 192.805, 182.259],
    ["M9", 200.680,   1.071],
    ["M9", 200.680, 182.259],
    ["M9", 203.605,   1.071],
    ["M9", 203.605, 182.259],
    ["M9", 211.480,   1.071],
    ["M9", 211.480, 182.259],
    ["M9", 214.405,   1.071],
    ["M9", 214.405, 182.259],
    ["M9", 222.280,   1.071],
    ["M9", 222.280, 182.259],
    ["M9", 225.205,   1.071],
    ["M9", 225.205, 182.259],
    ["M9", 233.080,   1.071],
    ["M9", 233.080, 182.259],
    ["M9", 236.005,   1.071],
    ["M9", 236.005, 182.259],
    ["M9", 243.880,   1.071],
    ["M9", 243.880, 182.259],
    ["M9", 246.805,   1.071],
    ["M9", 246.805, 182.259],
    ["M9", 254.680,   1.071],
    ["M9", 254.680, 182.259],
    ["M9", 257.605,   1.071],
    ["M9", 257.605, 182.259],
    ["M9", 265.480,   1.071],
    ["M9", 265.480, 182.259],
    ["M9", 268.405,   1.071],
    ["M9", 268.405, 182.259],
    ["M9", 276.280,   1.071],
    ["M9", 276.280, 182.259],
    ["M9", 279.205,   1.071],
    ["M9", 279.205, 182.259],
    ["M9", 287.080,   1.071],
    ["M9", 287.080, 182.259],
    ["M9", 290.005,   1.071],
    ["M9", 290.005, 182.259],
    ["M9", 297.880,   1.071],
    ["M9", 297.880, 182.259],
    ["M9", 300.805,   1.071],
    ["M9", 300.805, 182.259],
    ["M9", 308.680,   1.071],
    ["M9", 308.680, 182.259],
    ["M9", 311.605,   1.071],
    ["M9", 311.605, 182.259],
    ["M9", 319.480,   1.071],
    ["M9", 319.480, 182.259],
    ["M9", 322.405,   1.071],
    ["M9", 322.405, 182.259],
    ["M9", 330.280,   1.071],
    ["M9", 330.280, 182.259],
    ["M9", 333.205,   1.071],
    ["M9", 333.205, 182.259],
    ["M9", 341.080,   1.071],
    ["M9", 341.080, 182.259],
    ["M9", 344.005,   1.071],
    ["M9", 344.005, 182.259],
    ["M9", 351.880,   1.071],
    ["M9", 351.880, 182.259],
    ["M9", 354.805,   1.071],
    ["M9", 354.805, 182.259],
    ["M9", 362.680,   1.071],
    ["M9", 362.680, 182.259],
]
sources.VSS = [
    ["M9",   3.080,   1.071],
    ["M9",   3.080, 182.259],
    ["M9",  10.955,   1.071],
    ["M9",  10.955, 182.259],
    ["M9",  13.880,   1.071],
    ["M9",  13.880, 182.259],
    ["M9",  21.755,   1.071],
    ["M9",  21.755, 182.259],
    ["M9",  24.680,   1.071],
    ["M9",  24.680, 182.259],
    ["M9",  32.555,   1.071],
    ["M9",  32.555, 182.259],
    ["M9",  35.480,   1.071],
    ["M9",  35.480, 182.259],
    ["M9",  43.355,   1.071],
    ["M9",  43.355, 182.259],
    ["M9",  46.280,   1.071],
    ["M9",  46.280, 182.259],
    ["M9",  54.155,   1.071],
    ["M9",  54.155, 182.259],
    ["M9",  57.080,   1.071],
    ["M9",  57.080, 182.259],
    ["M9",  64.955,   1.071],
    ["M9",  64.955, 182.259],
    ["M9",  67.880,   1.071],
    ["M9",  67.880, 182.259],
    ["M9",  75.755,   1.071],
    ["M9",  75.755, 182.259],
    ["M9",  78.680,   1.071],
    ["M9",  78.680, 182.259],
    ["M9",  86.555,   1.071],
    ["M9",  86.555, 182.259],
    ["M9",  89.480,   1.071],
    ["M9",  89.480, 182.259],
    ["M9",  97.355,   1.071],
    ["M9",  97.355, 182.259],
    ["M9", 100.280,   1.071],
    ["M9", 100.280, 182.259],
    ["M9", 108.155,   1.071],
    ["M9", 108.155, 182.259],
    ["M9", 111.080,   1.071],
    ["M9", 111.080, 182.259],
    ["M9", 118.955,   1.071],
    ["M9", 118.955, 182.259],
    ["M9", 121.880,   1.071],
    ["M9", 121.880, 182.259],
    ["M9", 129.755,   1.071],
    ["M9", 129.755, 182.259],
    ["M9", 132.680,   1.071],
    ["M9", 132.680, 182.259],
    ["M9", 140.555,   1.071],
    ["M9", 140.555, 182.259],
    ["M9", 143.480,   1.071],
    ["M9", 143.480, 182.259],
    ["M9", 151.355,   1.071],
    ["M9", 151.355, 182.259],
    ["M9", 154.280,   1.071],
    ["M9", 154.280, 182.259],
    ["M9", 162.155,   1.071],
    ["M9", 162.155, 182.259],
    ["M9", 165.080,   1.071],
    ["M9", 165.080, 182.259],
    ["M9", 172.955,   1.071],
    ["M9", 172.955, 182.259],
    ["M9", 175.880,   1.071],
    ["M9", 175.880, 182.259],
    ["M9", 183.755,   1.071],
    ["M9", 183.755, 182.259],
    ["M9", 186.680,   1.071],
    ["M9", 186.680, 182.259],
    ["M9", 194.555,   1.071],
    ["M9", 194.555, 182.259],
    ["M9", 197.480,   1.071],
    ["M9", 197.480, 182.259],
    ["M9", 205.355,   1.071],
    ["M9", 205.355, 182.259],
    ["M9", 208.280,   1.071],
    ["M9", 208.280, 182.259],
    ["M9", 216.155,   1.071],
    ["M9", 216.155, 182.259],
    ["M9", 219.080,   1.071],
    ["M9", 219.080, 182.259],
    ["M9", 226.955,   1.071],
    ["M9", 226.955, 182.259],
    ["M9", 229.880,   1.071],
    ["M9", 229.880, 182.259],
    ["M9", 237.755,   1.071],
    ["M9", 237.755, 182.259],
    ["M9", 240.680,   1.071],
    ["M9", 240.680, 182.259],
    ["M9", 248.555,   1.071],
    ["M9", 248.555, 182.259],
    ["M9", 251.480,   1.071],
    ["M9", 251.480, 182.259],
    ["M9", 259.355,   1.071],
    ["M9", 259.355, 182.259],
    ["M9", 262.280,   1.071],
    ["M9", 262.280, 182.259],
    ["M9", 270.155,   1.071],
    ["M9", 270.155, 182.259],
    ["M9", 273.080,   1.071],
    ["M9", 273.080, 182.259],
    ["M9", 280.955,   1.071],
    ["M9", 280.955, 182.259],
    ["M9", 283.880,   1.071],
    ["M9", 283.880, 182.259],
    ["M9", 291.755,   1.071],
    ["M9", 291.755, 182.259],
    ["M9", 294.680,   1.071],
    ["M9", 294.680, 182.259],
    ["M9", 302.555,   1.071],
    ["M9", 302.555, 182.259],
    ["M9", 305.480,   1.071],
    ["M9", 305.480, 182.259],
    ["M9", 313.355,   1.071],
    ["M9", 313.355, 182.259],
    ["M9", 316.280,   1.071],
    ["M9", 316.280, 182.259],
    ["M9", 324.155,   1.071],
    ["M9", 324.155, 182.259],
    ["M9", 327.080,   1.071],
    ["M9", 327.080, 182.259],
    ["M9", 334.955,   1.071],
    ["M9", 334.955, 182.259],
    ["M9", 337.880,   1.071],
    ["M9", 337.880, 182.259],
    ["M9", 345.755,   1.071],
    ["M9", 345.755, 182.259],
    ["M9", 348.680,   1.071],
    ["M9", 348.680, 182.259],
    ["M9", 356.555,   1.071],
    ["M9", 356.555, 182.259],
    ["M9", 359.480,   1.071],
    ["M9", 359.480, 182.259],
]
