// ============================================================================
// kcf_sram.sv : single-port SRAM wrapper with read hold register
// ============================================================================

module kcf_sram #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256,
  parameter int ADDR  = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall,
  input  logic             scan_en,
  input  logic             ce,
  input  logic             we,
  input  logic [ADDR-1:0]  addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic             macro_ce;
  logic [WIDTH-1:0] macro_rd;
  logic             ce_q;
  logic [WIDTH-1:0] hold_q;

  // Enable gating
  // The stall and shift mode both hold the macro off; ce_q and the hold
  // register run on the free clock so that a read survives a frozen cycle.
  assign macro_ce = ce && !stall && !scan_en;

  // Macro
  if (WIDTH == 39 && DEPTH == 2048) begin : g_2048x39
    fakeram7_2048x39 u_macro (
      .rd_out  (macro_rd),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (macro_ce)
    );
  end else if (WIDTH == 256 && DEPTH == 256) begin : g_256x256
    fakeram7_256x256 u_macro (
      .rd_out  (macro_rd),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (macro_ce)
    );
  end else if (WIDTH == 128 && DEPTH == 256) begin : g_256x128
    fakeram_256x128 u_macro (
      .rd_out  (macro_rd),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (macro_ce)
    );
  end else begin : g_256x64
    fakeram_256x64 u_macro (
      .rd_out  (macro_rd),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (macro_ce)
    );
  end

  // Read hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= macro_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_q) begin
      hold_q <= macro_rd;
    end
  end

  assign rdata = ce_q ? macro_rd : hold_q;

endmodule
