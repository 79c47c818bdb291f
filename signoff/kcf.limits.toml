# ---------------------------------------------------------------------------
# kcf.limits.toml : Gibbons-KCF specification limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                    # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for static IR drop, mW per instance
[power.macro_mw]
fakeram7_2048x39 = 4.0
fakeram7_256x256 = 6.0
fakeram_256x128  = 4.0
fakeram_256x64   = 2.5

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.842
uncertainty_ns = [0.008, 0.025]

# AXI4-Lite clock, clk divided by two
[[timing.clock]]
name           = "s_axil_aclk"
modes          = ["func"]
period_ns      = 1.684
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Ports, functional mode
# ---------------------------------------------------------------------------

# West: patch input
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.337]
output_ns = [0.0, 0.421]

# East: response output
[[timing.port]]
name     = "m_axis_tready"
modes    = ["func"]
input_ns = [0.0, 0.421]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
output_ns = [0.0, 0.421]

# North: AXI4-Lite and interrupt
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.758]
output_ns = [0.0, 0.758]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.758]

# Remaining ports: resets and scan
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.421]
output_ns = [0.0, 0.421]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------------------
# Ports, scan shift
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports, whose registers still toggle in shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ---------------------------------------------------------------------------
# Throughput and latency, from the sustained workload run
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_frame_cycles"
max    = 44000

[[goal]]
figure = "bench_peak_latency_cycles"
max    = 14000

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# 2:1 die at 54% starting utilization of the frozen netlist, to the next row
[[goal]]
figure = "die_area_um2"
max    = 67250
