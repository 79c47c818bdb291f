// ============================================================================
// kcf_cmul.sv : pipelined 17 x 16 complex multiplier
// ============================================================================

module kcf_cmul (
  input  logic               clk,
  input  logic signed [16:0] a_re,
  input  logic signed [16:0] a_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  input  logic               conjugate,
  output logic signed [33:0] p_re,
  output logic signed [33:0] p_im
);

  // ==========================================================================
  // Stage 1: half products
  // ==========================================================================

  // Each 17 x 16 product is split at bit 8 of the weight so that the partial
  // product tree and the final carry chain land in different cycles.
  logic signed [25:0] low_rc_q;
  logic signed [25:0] low_is_q;
  logic signed [25:0] low_ic_q;
  logic signed [25:0] low_rs_q;
  logic signed [24:0] high_rc_q;
  logic signed [24:0] high_is_q;
  logic signed [24:0] high_ic_q;
  logic signed [24:0] high_rs_q;
  logic               conjugate_1_q;

  logic signed [8:0]  w_re_low;
  logic signed [8:0]  w_im_low;
  logic signed [7:0]  w_re_high;
  logic signed [7:0]  w_im_high;

  assign w_re_low  = $signed({1'b0, w_re[7:0]});
  assign w_im_low  = $signed({1'b0, w_im[7:0]});
  assign w_re_high = w_re[15:8];
  assign w_im_high = w_im[15:8];

  always_ff @(posedge clk) begin
    low_rc_q      <= a_re * w_re_low;
    low_is_q      <= a_im * w_im_low;
    low_ic_q      <= a_im * w_re_low;
    low_rs_q      <= a_re * w_im_low;
    high_rc_q     <= a_re * w_re_high;
    high_is_q     <= a_im * w_im_high;
    high_ic_q     <= a_im * w_re_high;
    high_rs_q     <= a_re * w_im_high;
    conjugate_1_q <= conjugate;
  end

  // ==========================================================================
  // Stage 2: full products
  // ==========================================================================

  logic signed [32:0] product_rc_q;
  logic signed [32:0] product_is_q;
  logic signed [32:0] product_ic_q;
  logic signed [32:0] product_rs_q;
  logic               conjugate_2_q;

  always_ff @(posedge clk) begin
    product_rc_q  <= (33'(high_rc_q) <<< 8) + 33'(low_rc_q);
    product_is_q  <= (33'(high_is_q) <<< 8) + 33'(low_is_q);
    product_ic_q  <= (33'(high_ic_q) <<< 8) + 33'(low_ic_q);
    product_rs_q  <= (33'(high_rs_q) <<< 8) + 33'(low_rs_q);
    conjugate_2_q <= conjugate_1_q;
  end

  // ==========================================================================
  // Stage 3: complex sum
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (conjugate_2_q) begin
      p_re <= 34'(product_rc_q) + 34'(product_is_q);
      p_im <= 34'(product_ic_q) - 34'(product_rs_q);
    end else begin
      p_re <= 34'(product_rc_q) - 34'(product_is_q);
      p_im <= 34'(product_ic_q) + 34'(product_rs_q);
    end
  end

endmodule
