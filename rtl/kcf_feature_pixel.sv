// ============================================================================
// kcf_feature_pixel.sv : gradient magnitude and orientation bin
// ============================================================================

module kcf_feature_pixel (
  input  logic       clk,
  input  logic [3:0] load,
  input  logic [9:0] left,
  input  logic [9:0] right,
  input  logic [9:0] up,
  input  logic [9:0] down,
  output logic [2:0] bin,
  output logic [7:0] magnitude
);

  logic signed [10:0] gx_q;
  logic signed [10:0] gy_q;
  logic [9:0]         ax_q;
  logic [9:0]         ay_q;
  logic               forward_q;
  logic signed [15:0] low_rise_q;
  logic signed [15:0] low_run_q;
  logic signed [13:0] high_rise_q;
  logic signed [15:0] high_run_q;
  logic [7:0]         magnitude_term_q;
  logic               forward_term_q;
  logic               below_low;
  logic               below_high;

  // Central differences
  always_ff @(posedge clk) begin
    if (load[0]) begin
      gx_q <= $signed({1'b0, right}) - $signed({1'b0, left});
      gy_q <= $signed({1'b0, down}) - $signed({1'b0, up});
    end
  end

  // Fold into 0 to 180 degrees
  // After the fold gy is never negative, so only the sign of the folded gx
  // is kept. A zero gy folds a negative gx to positive.
  always_ff @(posedge clk) begin
    if (load[1]) begin
      ax_q <= gx_q[10] ? 10'(-gx_q) : gx_q[9:0];
      ay_q <= gy_q[10] ? 10'(-gy_q) : gy_q[9:0];
      if (gy_q > 11'sd0) begin
        forward_q <= (gx_q >= 11'sd0);
      end else if (gy_q < 11'sd0) begin
        forward_q <= (gx_q <= 11'sd0);
      end else begin
        forward_q <= 1'b1;
      end
    end
  end

  // Sector edges and magnitude
  // The edges 1024 ay < 591 ax and 1024 ay < 1774 ax (tan 30 and tan 60
  // degrees) are rewritten as 64 (16 ay - 9 ax) < 15 ax and
  // 256 (4 ay - 7 ax) < -18 ax, so that no stage holds an adder wider than
  // 16 bits. The comparisons in the next stage are exact.
  always_ff @(posedge clk) begin
    if (load[2]) begin
      low_rise_q       <= 16'sd16 * $signed({6'd0, ay_q}) - 16'sd9 * $signed({6'd0, ax_q});
      low_run_q        <= 16'sd15 * $signed({6'd0, ax_q});
      high_rise_q      <= 14'sd4 * $signed({4'd0, ay_q}) - 14'sd7 * $signed({4'd0, ax_q});
      high_run_q       <= -16'sd18 * $signed({6'd0, ax_q});
      magnitude_term_q <= 8'((11'(ax_q) + 11'(ay_q)) >> 3);
      forward_term_q   <= forward_q;
    end
  end

  // Bin
  assign below_low  = ($signed({low_rise_q, 6'd0}) < 22'(low_run_q));
  assign below_high = ($signed({high_rise_q, 8'd0}) < 22'(high_run_q));

  always_ff @(posedge clk) begin
    if (load[3]) begin
      magnitude <= magnitude_term_q;
      if (below_low) begin
        bin <= forward_term_q ? 3'd0 : 3'd5;
      end else if (below_high) begin
        bin <= forward_term_q ? 3'd1 : 3'd4;
      end else begin
        bin <= forward_term_q ? 3'd2 : 3'd3;
      end
    end
  end

endmodule
