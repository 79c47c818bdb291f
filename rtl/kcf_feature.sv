// ============================================================================
// kcf_feature.sv : cell features of a search window
// ============================================================================

module kcf_feature
  import kcf_pkg::*;
  import kcf_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         scan_en,

  // Input buffer
  input  logic         in_valid,
  input  logic [143:0] in_data,
  input  logic         in_first,
  input  logic         in_training,
  input  logic         in_last,
  output logic         in_pop,

  // Sequencer
  input  logic         accept_enable,
  output logic         window_start,
  output logic         window_done,
  output logic         window_training,
  output logic         framing_error,

  // Feature memories
  output logic         fr_ce    [2],
  output logic         fr_we    [2],
  output logic [7:0]   fr_addr  [2],
  output logic [127:0] fr_wdata [2]
);

  logic gclk;
  logic active;
  logic busy_q;

  // Unit clock
  // The gate opens for a beat at the buffer head that can be taken and stays
  // open from the first beat of a window to its last memory write, which
  // covers the whole pipeline drain. With busy_q low no window is pending, so
  // a first beat waits only for accept_enable.
  assign active = busy_q || (in_valid && (!in_first || accept_enable));

  kcf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((active && !stall) || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Beat acceptance and framing
  // ==========================================================================

  logic       popped_q;
  logic       active_q;
  logic       pending_q;
  logic [7:0] beat_q;
  logic [4:0] stripe_q;
  logic       take;
  logic       take_beat;
  logic       token;
  logic [7:0] token_beat;
  logic [4:0] token_stripe;
  logic       stripe_end;
  logic       window_end;
  logic [7:0] beat_step;
  logic [4:0] stripe_step;
  logic       bad_frame;
  logic       last_write_q;

  // A first beat waits for free memories unless it cuts short a window in
  // progress, whose memories it then reuses.
  assign take = !in_first || active_q || (accept_enable && !pending_q);

  // Only the pop to the buffer carries the stall. The registers here see no
  // clock edge while stalled, which keeps the late stall off their enables.
  assign take_beat = in_valid && take && !popped_q;
  assign in_pop    = take_beat && !stall;
  assign token     = take_beat && (in_first || active_q);

  assign token_beat   = in_first ? 8'd0 : beat_q;
  assign token_stripe = in_first ? 5'd0 : stripe_q;

  // Counter steps from the registers alone, so that the late beat flags
  // only select among them
  assign stripe_end   = (beat_q == 8'(STRIPE_BEATS - 1));
  assign window_end   = stripe_end && (stripe_q == 5'(STRIPES - 1));
  assign beat_step    = stripe_end ? 8'd0 : beat_q + 8'd1;
  assign stripe_step  = stripe_end ? stripe_q + 5'd1 : stripe_q;

  always_comb begin
    bad_frame = 1'b0;
    if (in_first && active_q) begin
      bad_frame = 1'b1;
    end
    if (!in_first && !active_q) begin
      bad_frame = 1'b1;
    end
    if (in_first && in_last) begin
      bad_frame = 1'b1;
    end
    if (!in_first && active_q && (in_last != stripe_end)) begin
      bad_frame = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      popped_q        <= 1'b0;
      active_q        <= 1'b0;
      pending_q       <= 1'b0;
      beat_q          <= 8'd0;
      stripe_q        <= 5'd0;
      window_start    <= 1'b0;
      window_training <= 1'b0;
      framing_error   <= 1'b0;
      busy_q          <= 1'b0;
    end else begin
      popped_q      <= take_beat;
      busy_q        <= take_beat || (pending_q && !last_write_q);
      window_start  <= take_beat && in_first;
      framing_error <= take_beat && bad_frame;
      if (last_write_q) begin
        pending_q <= 1'b0;
      end
      if (token && in_first) begin
        pending_q       <= 1'b1;
        window_training <= in_training;
        beat_q          <= 8'd1;
        stripe_q        <= 5'd0;
        active_q        <= 1'b1;
      end else if (token) begin
        beat_q   <= beat_step;
        stripe_q <= stripe_step;
        active_q <= !window_end;
      end
    end
  end

  // ==========================================================================
  // Intensity and column history
  // ==========================================================================

  logic       beat_valid_q;
  logic [7:0] beat_index_q;
  logic [4:0] beat_stripe_q;
  logic [9:0] intensity_q [6];
  logic [5:0] colour_q [4];
  logic [9:0] centre_intensity_q [6];
  logic [5:0] centre_colour_q [4];
  logic [9:0] left_intensity_q [4];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= token;
    end
  end

  // Pixel k of a beat is row 4s - 1 + k, and rows 1 to 4 are the cell rows.
  always_ff @(posedge gclk) begin
    if (token) begin
      beat_index_q  <= token_beat;
      beat_stripe_q <= token_stripe;
      for (int k = 0; k < 6; k++) begin
        intensity_q[k] <= 10'(in_data[24*k +: 8])
                        + {1'b0, in_data[24*k+8 +: 8], 1'b0}
                        + 10'(in_data[24*k+16 +: 8]);
      end
      for (int k = 0; k < 4; k++) begin
        colour_q[k] <= {in_data[24*(k+1)+6 +: 2],
                        in_data[24*(k+1)+14 +: 2],
                        in_data[24*(k+1)+22 +: 2]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid_q) begin
      centre_intensity_q <= intensity_q;
      centre_colour_q    <= colour_q;
      for (int k = 0; k < 4; k++) begin
        left_intensity_q[k] <= centre_intensity_q[k+1];
      end
    end
  end

  // ==========================================================================
  // Pixel pipeline
  // ==========================================================================

  // The newest beat is column x + 1, so the centre column x is complete from
  // the third beat of a stripe on.
  localparam int PIXEL_STAGES = 4;

  logic       column_valid_q [PIXEL_STAGES];
  logic [6:0] column_x_q [PIXEL_STAGES];
  logic [4:0] column_y_q [PIXEL_STAGES];
  logic [7:0] name0_q [4];
  logic [7:0] name1_q [4];
  logic [9:0] name_sum_q [PIXEL_STAGES-1][2];
  logic [2:0] bin [4];
  logic [7:0] magnitude [4];
  logic [3:0] pixel_load;

  // Stage i of the pixel pipeline loads from the stage valid before it.
  assign pixel_load = {column_valid_q[2], column_valid_q[1], column_valid_q[0], beat_valid_q};

  for (genvar k = 0; k < 4; k++) begin : g_pixel
    kcf_feature_pixel u_pixel (
      .clk       (gclk),
      .load      (pixel_load),
      .left      (left_intensity_q[k]),
      .right     (intensity_q[k+1]),
      .up        (centre_intensity_q[k]),
      .down      (centre_intensity_q[k+2]),
      .bin       (bin[k]),
      .magnitude (magnitude[k])
    );
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int i = 0; i < PIXEL_STAGES; i++) begin
        column_valid_q[i] <= 1'b0;
      end
    end else begin
      column_valid_q[0] <= beat_valid_q && (beat_index_q >= 8'd2);
      for (int i = 1; i < PIXEL_STAGES; i++) begin
        column_valid_q[i] <= column_valid_q[i-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid_q) begin
      column_x_q[0] <= 7'(beat_index_q - 8'd2);
      column_y_q[0] <= beat_stripe_q;
    end
    for (int i = 1; i < PIXEL_STAGES; i++) begin
      if (column_valid_q[i-1]) begin
        column_x_q[i] <= column_x_q[i-1];
        column_y_q[i] <= column_y_q[i-1];
      end
    end
  end

  // Colour names
  // The centre colours still hold column x in the beat cycle of column
  // x + 1, so the names are one stage ahead of the gradients.
  always_ff @(posedge gclk) begin
    if (beat_valid_q) begin
      for (int k = 0; k < 4; k++) begin
        name0_q[k] <= CN0[centre_colour_q[k]];
        name1_q[k] <= CN1[centre_colour_q[k]];
      end
    end
    if (column_valid_q[0]) begin
      name_sum_q[0][0] <= 10'(name0_q[0]) + 10'(name0_q[1]) + 10'(name0_q[2]) + 10'(name0_q[3]);
      name_sum_q[0][1] <= 10'(name1_q[0]) + 10'(name1_q[1]) + 10'(name1_q[2]) + 10'(name1_q[3]);
    end
    for (int i = 1; i < PIXEL_STAGES - 1; i++) begin
      if (column_valid_q[i]) begin
        name_sum_q[i] <= name_sum_q[i-1];
      end
    end
  end

  // ==========================================================================
  // Column and cell sums
  // ==========================================================================

  logic        sum_valid_q;
  logic [6:0]  sum_x_q;
  logic [4:0]  sum_y_q;
  logic [9:0]  column_bin_q [6];
  logic [9:0]  column_energy_q;
  logic [9:0]  column_name_q [2];
  logic [11:0] bin_total [6];
  logic [11:0] name_total [2];
  logic [12:0] energy_total;
  logic [11:0] bin_acc_q [6];
  logic [11:0] name_acc_q [2];
  logic [12:0] energy_acc_q;
  logic        first_column;

  logic        cell_valid_q;
  logic [4:0]  cell_x_q;
  logic [4:0]  cell_y_q;
  logic [11:0] cell_bin_q [6];
  logic [11:0] cell_name_q [2];
  logic [12:0] cell_energy_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= column_valid_q[PIXEL_STAGES-1];
    end
  end

  always_ff @(posedge gclk) begin
    if (column_valid_q[PIXEL_STAGES-1]) begin
      sum_x_q <= column_x_q[PIXEL_STAGES-1];
      sum_y_q <= column_y_q[PIXEL_STAGES-1];
      for (int b = 0; b < 6; b++) begin
        column_bin_q[b] <= ((bin[0] == 3'(b)) ? 10'(magnitude[0]) : 10'd0)
                         + ((bin[1] == 3'(b)) ? 10'(magnitude[1]) : 10'd0)
                         + ((bin[2] == 3'(b)) ? 10'(magnitude[2]) : 10'd0)
                         + ((bin[3] == 3'(b)) ? 10'(magnitude[3]) : 10'd0);
      end
      column_energy_q  <= 10'(magnitude[0]) + 10'(magnitude[1])
                        + 10'(magnitude[2]) + 10'(magnitude[3]);
      column_name_q[0] <= name_sum_q[PIXEL_STAGES-2][0];
      column_name_q[1] <= name_sum_q[PIXEL_STAGES-2][1];
    end
  end

  // The energy starts at 32, which is the offset of the normalization.
  assign first_column = (sum_x_q[1:0] == 2'd0);

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      bin_total[b] = (first_column ? 12'd0 : bin_acc_q[b]) + 12'(column_bin_q[b]);
    end
    for (int c = 0; c < 2; c++) begin
      name_total[c] = (first_column ? 12'd0 : name_acc_q[c]) + 12'(column_name_q[c]);
    end
    energy_total = (first_column ? 13'd32 : energy_acc_q) + 13'(column_energy_q);
  end

  always_ff @(posedge gclk) begin
    if (sum_valid_q) begin
      bin_acc_q    <= bin_total;
      name_acc_q   <= name_total;
      energy_acc_q <= energy_total;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cell_valid_q <= 1'b0;
    end else begin
      cell_valid_q <= sum_valid_q && (sum_x_q[1:0] == 2'd3);
    end
  end

  always_ff @(posedge gclk) begin
    if (sum_valid_q && (sum_x_q[1:0] == 2'd3)) begin
      cell_x_q      <= sum_x_q[6:2];
      cell_y_q      <= sum_y_q;
      cell_bin_q    <= bin_total;
      cell_name_q   <= name_total;
      cell_energy_q <= energy_total;
    end
  end

  // ==========================================================================
  // Normalization and window
  // ==========================================================================

  logic       feature_valid;
  logic [2:0] feature_channel;
  logic [4:0] feature_x;
  logic [4:0] feature_y;
  logic [7:0] feature_value;

  kcf_feature_norm u_norm (
    .clk             (gclk),
    .rst_n           (rst_n),
    .cell_valid      (cell_valid_q),
    .cell_x          (cell_x_q),
    .cell_y          (cell_y_q),
    .cell_bin_sum    (cell_bin_q),
    .cell_colour_sum (cell_name_q),
    .cell_energy     (cell_energy_q),
    .feature_valid   (feature_valid),
    .feature_channel (feature_channel),
    .feature_x       (feature_x),
    .feature_y       (feature_y),
    .feature_value   (feature_value)
  );

  // ==========================================================================
  // Feature memory writes
  // ==========================================================================

  logic [55:0]  cell_word_q;
  logic [63:0]  even_word_q;
  logic         write_q [2];
  logic [7:0]   write_addr_q;
  logic [127:0] write_data_q;
  logic         cell_complete;

  assign cell_complete = feature_valid && (feature_channel == 3'd7);

  always_ff @(posedge gclk) begin
    if (feature_valid) begin
      for (int c = 0; c < 7; c++) begin
        if (feature_channel == 3'(c)) begin
          cell_word_q[8*c +: 8] <= feature_value;
        end
      end
    end
    if (cell_complete && !feature_x[0]) begin
      even_word_q <= {feature_value, cell_word_q};
    end
    if (cell_complete && feature_x[0]) begin
      write_addr_q <= {feature_y[3:0], feature_x[4:1]};
      write_data_q <= {feature_value, cell_word_q, even_word_q};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_q[0]   <= 1'b0;
      write_q[1]   <= 1'b0;
      last_write_q <= 1'b0;
    end else begin
      write_q[0]   <= cell_complete && feature_x[0] && !feature_y[4];
      write_q[1]   <= cell_complete && feature_x[0] && feature_y[4];
      last_write_q <= write_q[1] && (write_addr_q == 8'hFF);
    end
  end

  assign window_done = last_write_q;

  for (genvar i = 0; i < 2; i++) begin : g_port
    assign fr_ce[i]    = write_q[i];
    assign fr_we[i]    = write_q[i];
    assign fr_addr[i]  = write_addr_q;
    assign fr_wdata[i] = write_data_q;
  end

endmodule
