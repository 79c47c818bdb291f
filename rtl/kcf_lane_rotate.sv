// ============================================================================
// kcf_lane_rotate.sv : eighth-turn rotation by a constant multiply
// ============================================================================

module kcf_lane_rotate
  import kcf_tables_pkg::*;
(
  input  logic               clk,
  input  logic signed [16:0] a_re,
  input  logic signed [16:0] a_im,
  input  logic               bypass,
  input  logic               index_12,
  input  logic               conjugate,
  output logic signed [33:0] p_re,
  output logic signed [33:0] p_im
);

  // The twiddles 4 and 12 have |C| = |S| = TW_COS[4], so each output is
  // that constant times the sum or the difference of the two inputs. The
  // result equals the general product bit for bit.
  localparam logic signed [15:0] ROOT_HALF = TW_COS[4];

  // ==========================================================================
  // Stage 1: sum and difference
  // ==========================================================================

  logic signed [17:0] sum;
  logic signed [17:0] difference;
  logic signed [17:0] operand_re_q;
  logic signed [17:0] operand_im_q;
  logic               bypass_1_q;
  logic               negate_re_1_q;
  logic               negate_im_1_q;
  logic               swap;

  assign sum        = 18'(a_re) + 18'(a_im);
  assign difference = 18'(a_im) - 18'(a_re);
  assign swap       = index_12 == conjugate;

  always_ff @(posedge clk) begin
    if (bypass) begin
      operand_re_q <= 18'(a_re);
      operand_im_q <= 18'(a_im);
    end else if (swap) begin
      operand_re_q <= difference;
      operand_im_q <= sum;
    end else begin
      operand_re_q <= sum;
      operand_im_q <= difference;
    end
    bypass_1_q    <= bypass;
    negate_re_1_q <= !bypass && !conjugate;
    negate_im_1_q <= !bypass && index_12;
  end

  // ==========================================================================
  // Stage 2: constant multiply
  // ==========================================================================

  logic signed [33:0] scaled_re_q;
  logic signed [33:0] scaled_im_q;
  logic               negate_re_2_q;
  logic               negate_im_2_q;

  always_ff @(posedge clk) begin
    if (bypass_1_q) begin
      scaled_re_q <= 34'(operand_re_q) <<< 14;
      scaled_im_q <= 34'(operand_im_q) <<< 14;
    end else begin
      scaled_re_q <= 34'(operand_re_q) * 34'(ROOT_HALF);
      scaled_im_q <= 34'(operand_im_q) * 34'(ROOT_HALF);
    end
    negate_re_2_q <= negate_re_1_q;
    negate_im_2_q <= negate_im_1_q;
  end

  // ==========================================================================
  // Stage 3: sign
  // ==========================================================================

  always_ff @(posedge clk) begin
    p_re <= negate_re_2_q ? -scaled_re_q : scaled_re_q;
    p_im <= negate_im_2_q ? -scaled_im_q : scaled_im_q;
  end

endmodule
