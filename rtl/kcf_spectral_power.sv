// ============================================================================
// kcf_spectral_power.sv : sum of two signed squares
// ============================================================================

module kcf_spectral_power #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    load_first,
  input  logic                    load_second,
  input  logic signed [WIDTH-1:0] a,
  input  logic signed [WIDTH-1:0] b,
  output logic signed [2*WIDTH:0] result
);

  localparam int LOW  = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  // ==========================================================================
  // Stage 1: squares of the halves and their cross products
  // ==========================================================================

  // Both operands are split at the same bit, so the high and low parts stay
  // squares, which take about half the partial products of a general
  // multiplier.
  logic signed [HIGH-1:0]      a_high;
  logic signed [HIGH-1:0]      b_high;
  logic signed [LOW:0]         a_low;
  logic signed [LOW:0]         b_low;
  logic signed [2*HIGH:0]      high_q;
  logic signed [HIGH+LOW+1:0]  middle_q;
  logic signed [2*LOW+2:0]     low_q;

  assign a_high = a[WIDTH-1:LOW];
  assign b_high = b[WIDTH-1:LOW];
  assign a_low  = $signed({1'b0, a[LOW-1:0]});
  assign b_low  = $signed({1'b0, b[LOW-1:0]});

  always_ff @(posedge clk) begin
    if (load_first) begin
      high_q   <= a_high * a_high + b_high * b_high;
      middle_q <= a_high * a_low + b_high * b_low;
      low_q    <= a_low * a_low + b_low * b_low;
    end
  end

  // ==========================================================================
  // Stage 2: full sum
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load_second) begin
      result <= ((2 * WIDTH + 1)'(high_q) <<< (2 * LOW))
                + ((2 * WIDTH + 1)'(middle_q) <<< (LOW + 1))
                + (2 * WIDTH + 1)'(low_q);
    end
  end

endmodule
