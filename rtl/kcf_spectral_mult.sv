// ============================================================================
// kcf_spectral_mult.sv : signed multiplier in two register stages
// ============================================================================

module kcf_spectral_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              load_first,
  input  logic                              load_second,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW   = B_WIDTH / 2;
  localparam int HIGH  = B_WIDTH - LOW;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // ==========================================================================
  // Stage 1: half products
  // ==========================================================================

  // b is split so that the partial product tree and the final carry chain
  // fall in different cycles.
  logic signed [LOW:0]             b_low;
  logic signed [HIGH-1:0]          b_high;
  logic signed [A_WIDTH+LOW:0]     low_q;
  logic signed [A_WIDTH+HIGH-1:0]  high_q;

  assign b_low  = $signed({1'b0, b[LOW-1:0]});
  assign b_high = b[B_WIDTH-1:LOW];

  always_ff @(posedge clk) begin
    if (load_first) begin
      low_q  <= a * b_low;
      high_q <= a * b_high;
    end
  end

  // ==========================================================================
  // Stage 2: full product
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load_second) begin
      product <= (WIDTH'(high_q) <<< LOW) + WIDTH'(low_q);
    end
  end

endmodule
