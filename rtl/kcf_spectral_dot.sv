// ============================================================================
// kcf_spectral_dot.sv : sum or difference of two signed products
// ============================================================================

module kcf_spectral_dot #(
  parameter int WIDTH    = 16,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                      clk,
  input  logic                      load_first,
  input  logic                      load_second,
  input  logic signed [WIDTH-1:0]   a0,
  input  logic signed [WIDTH-1:0]   b0,
  input  logic signed [WIDTH-1:0]   a1,
  input  logic signed [WIDTH-1:0]   b1,
  output logic signed [2*WIDTH:0]   result
);

  localparam int LOW  = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  // ==========================================================================
  // Stage 1: half sums
  // ==========================================================================

  // Both products are split at the same bit of b, so each half is one
  // partial product tree with one carry chain.
  logic signed [LOW:0]            b0_low;
  logic signed [LOW:0]            b1_low;
  logic signed [HIGH-1:0]         b0_high;
  logic signed [HIGH-1:0]         b1_high;
  logic signed [WIDTH+LOW+1:0]    low_q;
  logic signed [WIDTH+HIGH:0]     high_q;

  assign b0_low  = $signed({1'b0, b0[LOW-1:0]});
  assign b1_low  = $signed({1'b0, b1[LOW-1:0]});
  assign b0_high = b0[WIDTH-1:LOW];
  assign b1_high = b1[WIDTH-1:LOW];

  always_ff @(posedge clk) begin
    if (load_first) begin
      if (SUBTRACT) begin
        low_q  <= a0 * b0_low - a1 * b1_low;
        high_q <= a0 * b0_high - a1 * b1_high;
      end else begin
        low_q  <= a0 * b0_low + a1 * b1_low;
        high_q <= a0 * b0_high + a1 * b1_high;
      end
    end
  end

  // ==========================================================================
  // Stage 2: full sum
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load_second) begin
      result <= ((2 * WIDTH + 1)'(high_q) <<< LOW) + (2 * WIDTH + 1)'(low_q);
    end
  end

endmodule
