// ============================================================================
// kcf_feature_norm.sv : cell normalization and Hann window
// ============================================================================

module kcf_feature_norm
  import kcf_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Completed cell
  input  logic        cell_valid,
  input  logic [4:0]  cell_x,
  input  logic [4:0]  cell_y,
  input  logic [11:0] cell_bin_sum [6],
  input  logic [11:0] cell_colour_sum [2],
  input  logic [12:0] cell_energy,

  // One feature byte a cycle, channels 0 to 7 in order
  output logic        feature_valid,
  output logic [2:0]  feature_channel,
  output logic [4:0]  feature_x,
  output logic [4:0]  feature_y,
  output logic [7:0]  feature_value
);

  // Full adders across three rows give a sum row and a carry row. Both
  // products are below 2^24, so the carry out of bit 23 is dropped.
  function automatic logic [1:0][23:0] compress(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Cell scale
  // ==========================================================================

  logic        scale_valid_q;
  logic [2:0]  scale_shift_q;
  logic [4:0]  scale_index_q;
  logic [7:0]  hann_x_q;
  logic [7:0]  hann_y_q;
  logic [2:0]  exponent;
  logic [4:0]  mantissa;

  logic        recip_valid_q;
  logic [2:0]  recip_shift_q;
  logic [9:0]  recip_q;
  logic [11:0] window_high_q;
  logic [11:0] window_low_q;

  // Exponent and mantissa
  // The energy holds the +32 offset already, so it is at least 32.
  always_comb begin
    exponent = 3'd0;
    for (int i = 6; i <= 12; i++) begin
      if (cell_energy[i]) begin
        exponent = 3'(i - 5);
      end
    end
    mantissa = 5'(cell_energy >> exponent);
  end

  always_ff @(posedge clk) begin
    if (cell_valid) begin
      scale_shift_q <= exponent;
      scale_index_q <= mantissa;
      hann_x_q      <= HANN[cell_x];
      hann_y_q      <= HANN[cell_y];
    end
  end

  // Reciprocal and window weight halves
  always_ff @(posedge clk) begin
    if (scale_valid_q) begin
      recip_shift_q <= scale_shift_q;
      recip_q       <= RECIP_CELL[scale_index_q];
      window_high_q <= 12'(hann_x_q) * 12'(hann_y_q[7:4]);
      window_low_q  <= 12'(hann_x_q) * 12'(hann_y_q[3:0]);
    end
  end

  // ==========================================================================
  // Channel walk
  // ==========================================================================

  // The cell inputs change again eight cycles after cell_valid at the
  // earliest, so the walk works from its own copy taken two cycles in.
  logic [11:0] walk_value_q [8];
  logic [4:0]  walk_x_q;
  logic [4:0]  walk_y_q;
  logic [2:0]  walk_shift_q;
  logic [9:0]  walk_recip_q;
  logic [15:0] walk_window_q;
  logic        walk_active_q;
  logic [2:0]  walk_channel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid_q <= 1'b0;
      recip_valid_q <= 1'b0;
    end else begin
      scale_valid_q <= cell_valid;
      recip_valid_q <= scale_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (recip_valid_q) begin
      for (int c = 0; c < 6; c++) begin
        walk_value_q[c] <= cell_bin_sum[c];
      end
      walk_value_q[6] <= cell_colour_sum[0];
      walk_value_q[7] <= cell_colour_sum[1];
      walk_x_q        <= cell_x;
      walk_y_q        <= cell_y;
      walk_shift_q    <= recip_shift_q;
      walk_recip_q    <= recip_q;
      walk_window_q   <= 16'({window_high_q, 4'd0} + 16'(window_low_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active_q  <= 1'b0;
      walk_channel_q <= 3'd0;
    end else if (recip_valid_q) begin
      walk_active_q  <= 1'b1;
      walk_channel_q <= 3'd0;
    end else if (walk_active_q) begin
      walk_channel_q <= walk_channel_q + 3'd1;
      if (walk_channel_q == 3'd7) begin
        walk_active_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Channel pipeline
  // ==========================================================================

  logic        select_valid_q;
  logic [2:0]  select_channel_q;
  logic [4:0]  select_x_q;
  logic [4:0]  select_y_q;
  logic [11:0] select_value_q;
  logic [2:0]  select_shift_q;
  logic [9:0]  select_recip_q;
  logic [15:0] select_window_q;

  logic        partial_valid_q;
  logic [2:0]  partial_channel_q;
  logic [4:0]  partial_x_q;
  logic [4:0]  partial_y_q;
  logic [23:0] partial_sum_q;
  logic [23:0] partial_carry_q;
  logic [23:0] recip_rows [10];
  logic [23:0] recip_sum;
  logic [23:0] recip_carry;
  logic [7:0]  partial_colour_q;
  logic [2:0]  partial_shift_q;
  logic [15:0] partial_window_q;

  logic        split_valid_q;
  logic [2:0]  split_channel_q;
  logic [4:0]  split_x_q;
  logic [4:0]  split_y_q;
  logic [11:0] split_low_q;
  logic [10:0] split_high_sum_q;
  logic [10:0] split_high_carry_q;
  logic [7:0]  split_colour_q;
  logic [2:0]  split_shift_q;
  logic [15:0] split_window_q;

  logic        product_valid_q;
  logic [2:0]  product_channel_q;
  logic [4:0]  product_x_q;
  logic [4:0]  product_y_q;
  logic [21:0] product_q;
  logic [7:0]  product_colour_q;
  logic [2:0]  product_shift_q;
  logic [15:0] product_window_q;

  logic        level_valid_q;
  logic [2:0]  level_channel_q;
  logic [4:0]  level_x_q;
  logic [4:0]  level_y_q;
  logic [7:0]  level_q;
  logic [15:0] level_window_q;
  logic [21:0] product_scaled;
  logic [7:0]  level_next;

  logic        weighted_valid_q;
  logic [2:0]  weighted_channel_q;
  logic [4:0]  weighted_x_q;
  logic [4:0]  weighted_y_q;
  logic [23:0] weighted_sum_q;
  logic [23:0] weighted_carry_q;
  logic [23:0] window_rows [8];
  logic [23:0] window_sum;
  logic [23:0] window_carry;
  logic [23:0] weighted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q   <= 1'b0;
      partial_valid_q  <= 1'b0;
      split_valid_q    <= 1'b0;
      product_valid_q  <= 1'b0;
      level_valid_q    <= 1'b0;
      weighted_valid_q <= 1'b0;
      feature_valid    <= 1'b0;
    end else begin
      select_valid_q   <= walk_active_q;
      partial_valid_q  <= select_valid_q;
      split_valid_q    <= partial_valid_q;
      product_valid_q  <= split_valid_q;
      level_valid_q    <= product_valid_q;
      weighted_valid_q <= level_valid_q;
      feature_valid    <= weighted_valid_q;
    end
  end

  // Select one channel
  always_ff @(posedge clk) begin
    if (walk_active_q) begin
      select_channel_q <= walk_channel_q;
      select_x_q       <= walk_x_q;
      select_y_q       <= walk_y_q;
      select_value_q   <= walk_value_q[walk_channel_q];
      select_shift_q   <= walk_shift_q;
      select_recip_q   <= walk_recip_q;
      select_window_q  <= walk_window_q;
    end
  end

  // Reciprocal product in carry-save form
  always_comb begin
    logic [1:0][23:0] a;
    logic [1:0][23:0] b;
    logic [1:0][23:0] c;
    logic [1:0][23:0] d;
    logic [1:0][23:0] e;
    logic [1:0][23:0] f;
    logic [1:0][23:0] g;
    logic [1:0][23:0] h;

    for (int i = 0; i < 10; i++) begin
      recip_rows[i] = select_recip_q[i] ? (24'(select_value_q) << i) : 24'd0;
    end
    a = compress(recip_rows[0], recip_rows[1], recip_rows[2]);
    b = compress(recip_rows[3], recip_rows[4], recip_rows[5]);
    c = compress(recip_rows[6], recip_rows[7], recip_rows[8]);
    d = compress(a[0], a[1], b[0]);
    e = compress(b[1], c[0], c[1]);
    f = compress(d[0], d[1], e[0]);
    g = compress(f[0], f[1], e[1]);
    h = compress(g[0], g[1], recip_rows[9]);
    recip_sum   = h[0];
    recip_carry = h[1];
  end

  always_ff @(posedge clk) begin
    if (select_valid_q) begin
      partial_channel_q <= select_channel_q;
      partial_x_q       <= select_x_q;
      partial_y_q       <= select_y_q;
      partial_sum_q     <= recip_sum;
      partial_carry_q   <= recip_carry;
      partial_colour_q  <= select_value_q[11:4];
      partial_shift_q   <= select_shift_q;
      partial_window_q  <= select_window_q;
    end
  end

  // The final add is split at bit 11 over two stages.
  always_ff @(posedge clk) begin
    if (partial_valid_q) begin
      split_channel_q    <= partial_channel_q;
      split_x_q          <= partial_x_q;
      split_y_q          <= partial_y_q;
      split_low_q        <= 12'(partial_sum_q[10:0]) + 12'(partial_carry_q[10:0]);
      split_high_sum_q   <= partial_sum_q[21:11];
      split_high_carry_q <= partial_carry_q[21:11];
      split_colour_q     <= partial_colour_q;
      split_shift_q      <= partial_shift_q;
      split_window_q     <= partial_window_q;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid_q) begin
      product_channel_q <= split_channel_q;
      product_x_q       <= split_x_q;
      product_y_q       <= split_y_q;
      product_q[10:0]   <= split_low_q[10:0];
      product_q[21:11]  <= split_high_sum_q + split_high_carry_q + 11'(split_low_q[11]);
      product_colour_q  <= split_colour_q;
      product_shift_q   <= split_shift_q;
      product_window_q  <= split_window_q;
    end
  end

  // Scale and saturate
  // Channels 6 and 7 are the colour names, which bypass the normalization.
  assign product_scaled = product_q >> (4'(product_shift_q) + 4'd6);

  always_comb begin
    if (product_channel_q >= 3'd6) begin
      level_next = product_colour_q;
    end else if (product_scaled > 22'd255) begin
      level_next = 8'd255;
    end else begin
      level_next = product_scaled[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      level_channel_q <= product_channel_q;
      level_x_q       <= product_x_q;
      level_y_q       <= product_y_q;
      level_q         <= level_next;
      level_window_q  <= product_window_q;
    end
  end

  // Hann weight in carry-save form
  always_comb begin
    logic [1:0][23:0] a;
    logic [1:0][23:0] b;
    logic [1:0][23:0] c;
    logic [1:0][23:0] d;
    logic [1:0][23:0] e;
    logic [1:0][23:0] f;

    for (int i = 0; i < 8; i++) begin
      window_rows[i] = level_q[i] ? (24'(level_window_q) << i) : 24'd0;
    end
    a = compress(window_rows[0], window_rows[1], window_rows[2]);
    b = compress(window_rows[3], window_rows[4], window_rows[5]);
    c = compress(a[0], a[1], b[0]);
    d = compress(b[1], window_rows[6], window_rows[7]);
    e = compress(c[0], c[1], d[0]);
    f = compress(e[0], e[1], d[1]);
    window_sum   = f[0];
    window_carry = f[1];
  end

  always_ff @(posedge clk) begin
    if (level_valid_q) begin
      weighted_channel_q <= level_channel_q;
      weighted_x_q       <= level_x_q;
      weighted_y_q       <= level_y_q;
      weighted_sum_q     <= window_sum;
      weighted_carry_q   <= window_carry;
    end
  end

  assign weighted = weighted_sum_q + weighted_carry_q;

  always_ff @(posedge clk) begin
    if (weighted_valid_q) begin
      feature_channel <= weighted_channel_q;
      feature_x       <= weighted_x_q;
      feature_y       <= weighted_y_q;
      feature_value   <= weighted[23:16];
    end
  end

endmodule
