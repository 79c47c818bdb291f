# ============================================================================
# kcf_func.sdc : functional mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 842 [get_ports clk]

# The register clock is clk divided by two outside the block, with its rising
# edges on every other rising edge of clk, so transfers between them are timed.
create_generated_clock -name s_axil_aclk -source [get_ports clk] -divide_by 2 \
    [get_ports s_axil_aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The SoC may deliver the two clock pins up to 20 ps apart in either
# direction, so paths between the clocks carry that skew on top.
set_clock_uncertainty -setup 45 -from clk         -to s_axil_aclk
set_clock_uncertainty -setup 45 -from s_axil_aclk -to clk
set_clock_uncertainty -hold  28 -from clk         -to s_axil_aclk
set_clock_uncertainty -hold  28 -from s_axil_aclk -to clk

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in functional operation. This removes the shift paths
# through the scan multiplexers and the test enable of the clock gates.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival s_axil_aclk]

# West: patch input
set west_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay  {*}$core_clock -max 337 $west_inputs
set_input_delay  {*}$core_clock -min 0   $west_inputs
set_output_delay {*}$core_clock -max 421 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0   [get_ports s_axis_tready]

# East: response output
set_input_delay  {*}$core_clock -max 421 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0   [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_clock -max 421 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# North: register interface, its reset and the interrupt
set axil_inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*]
                            s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready
                            s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay  {*}$register_clock -max 758 $axil_inputs
set_input_delay  {*}$register_clock -min 0   $axil_inputs
set_output_delay {*}$register_clock -max 758 $axil_outputs
set_output_delay {*}$register_clock -min 0   $axil_outputs

# North: core reset and scan, chain 16 on the register clock
set core_test_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                                 scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                                 scan_in[14] scan_in[15]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                                  scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                                  scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_clock     -max 421 $core_test_inputs
set_input_delay  {*}$core_clock     -min 0   $core_test_inputs
set_output_delay {*}$core_clock     -max 421 $core_test_outputs
set_output_delay {*}$core_clock     -min 0   $core_test_outputs
set_input_delay  {*}$register_clock -max 421 [get_ports {scan_in[16]}]
set_input_delay  {*}$register_clock -min 0   [get_ports {scan_in[16]}]
set_output_delay {*}$register_clock -max 421 [get_ports {scan_out[16]}]
set_output_delay {*}$register_clock -min 0   [get_ports {scan_out[16]}]
