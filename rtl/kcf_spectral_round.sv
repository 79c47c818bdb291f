// ============================================================================
// kcf_spectral_round.sv : right shift rounded half to even
// ============================================================================

module kcf_spectral_round #(
  parameter int WIDTH = 33,
  parameter int SHIFT = 4
) (
  input  logic signed [WIDTH-1:0]     value,
  output logic signed [WIDTH-SHIFT:0] result
);

  if (SHIFT == 0) begin : g_none
    assign result = (WIDTH + 1)'(value);
  end else begin : g_shift
    logic signed [WIDTH-SHIFT-1:0] quotient;
    logic                          guard;
    logic                          sticky;

    assign quotient = value[WIDTH-1:SHIFT];
    assign guard    = value[SHIFT-1];
    assign sticky   = |(value & WIDTH'((64'd1 << (SHIFT - 1)) - 64'd1));
    assign result   = (WIDTH - SHIFT + 1)'(quotient) + (WIDTH - SHIFT + 1)'(guard && (sticky || quotient[0]));
  end

endmodule
