// ============================================================================
// fakeram7_256x256.sv : simulation model of the fakeram7_256x256 macro
// ============================================================================

module fakeram7_256x256 (
  output logic [256-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [256-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [256-1:0] mem [256];

  // Plain overwrite; the read returns the word as it was before the edge.
  // After a cycle with ce_in low the output is unknown, as in the macro.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
