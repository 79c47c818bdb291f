// ============================================================================
// kcf_lane_round.sv : round half to even and saturate to 16 bits
// ============================================================================

module kcf_lane_round #(
  parameter int WIDTH = 34,
  parameter int FRAC  = 15
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic                    extra,
  output logic signed [15:0]      result
);

  logic signed [WIDTH-1:0] shifted;
  logic                    guard;
  logic                    sticky;
  logic signed [WIDTH-1:0] rounded;

  // Guard and sticky bits
  // The shift is FRAC bits, or FRAC + 1 with extra set.
  if (FRAC == 0) begin : g_whole
    assign shifted = extra ? value >>> 1 : value;
    assign guard   = extra && value[0];
    assign sticky  = 1'b0;
  end else if (FRAC == 1) begin : g_single
    assign shifted = extra ? value >>> 2 : value >>> 1;
    assign guard   = extra ? value[1] : value[0];
    assign sticky  = extra && value[0];
  end else begin : g_fraction
    assign shifted = extra ? value >>> (FRAC + 1) : value >>> FRAC;
    assign guard   = extra ? value[FRAC] : value[FRAC-1];
    assign sticky  = extra ? |value[FRAC-1:0] : |value[FRAC-2:0];
  end

  // Round half to even
  assign rounded = shifted + WIDTH'(guard && (sticky || shifted[0]));

  // Saturate
  always_comb begin
    if (rounded > WIDTH'(32767)) begin
      result = 16'sh7fff;
    end else if (rounded < -WIDTH'(32768)) begin
      result = 16'sh8000;
    end else begin
      result = rounded[15:0];
    end
  end

endmodule
