// ============================================================================
// kcf_sram.sv : single-port SRAM wrapper with its own clock gate
// ============================================================================

module kcf_sram #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256,
  parameter int ADDR  = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             stall,
  input  logic             scan_en,
  input  logic             ce,
  input  logic             we,
  input  logic [ADDR-1:0]  addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic macro_ce;
  logic macro_clk;

  // Enable gating
  assign macro_ce = ce && !stall && !scan_en;

  // Macro clock
  // The macro gets an edge only in a cycle that reads or writes it, so rd_out
  // keeps the last word read through stalls and idle cycles. The test enable
  // is tied low because the macro holds no scan cell and its ce is low in
  // shift, so an edge there would only spend power.
  kcf_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (1'b0),
    .gclk        (macro_clk)
  );

  // Macro
  if (WIDTH == 39 && DEPTH == 2048) begin : g_2048x39
    fakeram7_2048x39 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (macro_clk),
      .ce_in   (macro_ce)
    );
  end else if (WIDTH == 256 && DEPTH == 256) begin : g_256x256
    fakeram7_256x256 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (macro_clk),
      .ce_in   (macro_ce)
    );
  end else if (WIDTH == 128 && DEPTH == 256) begin : g_256x128
    fakeram_256x128 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (macro_clk),
      .ce_in   (macro_ce)
    );
  end else begin : g_256x64
    fakeram_256x64 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (macro_clk),
      .ce_in   (macro_ce)
    );
  end

endmodule
