// ============================================================================
// feature_stripe_hold_check.sv : feature unit against its stripe hold mutant
// ============================================================================

`define SAME(signal) (u_reference.signal == u_mutant.signal)

module feature_stripe_hold_check (
  input logic         clk,
  input logic         rst_n,
  input logic         stall,
  input logic         scan_en,
  input logic         in_valid,
  input logic [143:0] in_data,
  input logic         in_first,
  input logic         in_training,
  input logic         in_last,
  input logic         accept_enable
);

  // --------------------------------------------------------------------------
  // Reference and mutant
  // --------------------------------------------------------------------------

  logic         reference_in_pop;
  logic         reference_window_start;
  logic         reference_window_done;
  logic         reference_window_training;
  logic         reference_framing_error;
  logic         reference_fr_ce    [2];
  logic         reference_fr_we    [2];
  logic [7:0]   reference_fr_addr  [2];
  logic [127:0] reference_fr_wdata [2];

  logic         mutant_in_pop;
  logic         mutant_window_start;
  logic         mutant_window_done;
  logic         mutant_window_training;
  logic         mutant_framing_error;
  logic         mutant_fr_ce    [2];
  logic         mutant_fr_we    [2];
  logic [7:0]   mutant_fr_addr  [2];
  logic [127:0] mutant_fr_wdata [2];

  kcf_feature u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall           (stall),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_first        (in_first),
    .in_training     (in_training),
    .in_last         (in_last),
    .in_pop          (reference_in_pop),
    .accept_enable   (accept_enable),
    .window_start    (reference_window_start),
    .window_done     (reference_window_done),
    .window_training (reference_window_training),
    .framing_error   (reference_framing_error),
    .fr_ce           (reference_fr_ce),
    .fr_we           (reference_fr_we),
    .fr_addr         (reference_fr_addr),
    .fr_wdata        (reference_fr_wdata)
  );

  kcf_feature u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall           (stall),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_first        (in_first),
    .in_training     (in_training),
    .in_last         (in_last),
    .in_pop          (mutant_in_pop),
    .accept_enable   (accept_enable),
    .window_start    (mutant_window_start),
    .window_done     (mutant_window_done),
    .window_training (mutant_window_training),
    .framing_error   (mutant_framing_error),
    .fr_ce           (mutant_fr_ce),
    .fr_we           (mutant_fr_we),
    .fr_addr         (mutant_fr_addr),
    .fr_wdata        (mutant_fr_wdata)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  logic in_pop_same;
  logic window_start_same;
  logic window_done_same;
  logic window_training_same;
  logic framing_error_same;
  logic fr_ce_same;
  logic fr_we_same;
  logic fr_addr_same;
  logic fr_wdata_same;
  logic outputs_same;

  assign in_pop_same          = (reference_in_pop == mutant_in_pop);
  assign window_start_same    = (reference_window_start == mutant_window_start);
  assign window_done_same     = (reference_window_done == mutant_window_done);
  assign window_training_same = (reference_window_training == mutant_window_training);
  assign framing_error_same   = (reference_framing_error == mutant_framing_error);

  always_comb begin
    fr_ce_same    = 1'b1;
    fr_we_same    = 1'b1;
    fr_addr_same  = 1'b1;
    fr_wdata_same = 1'b1;
    for (int i = 0; i < 2; i++) begin
      fr_ce_same    = fr_ce_same && (reference_fr_ce[i] == mutant_fr_ce[i]);
      fr_we_same    = fr_we_same && (reference_fr_we[i] == mutant_fr_we[i]);
      fr_addr_same  = fr_addr_same && (reference_fr_addr[i] == mutant_fr_addr[i]);
      fr_wdata_same = fr_wdata_same && (reference_fr_wdata[i] == mutant_fr_wdata[i]);
    end
  end

  assign outputs_same = in_pop_same && window_start_same && window_done_same
                        && window_training_same && framing_error_same
                        && fr_ce_same && fr_we_same && fr_addr_same && fr_wdata_same;

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------

  logic framing_same;
  logic stripe_same;
  logic history_same;
  logic pixel_same;
  logic sum_same;
  logic norm_same;
  logic write_same;
  logic invariant;

  assign framing_same = `SAME(popped_q) && `SAME(active_q) && `SAME(pending_q)
                        && `SAME(beat_q) && `SAME(stripe_q) && `SAME(busy_q)
                        && `SAME(window_start) && `SAME(window_training) && `SAME(framing_error);

  // Bit 0 of the stripe is read only under beat_valid_q, which the token sets
  // on the edge that loads the stripe.
  assign stripe_same = `SAME(beat_stripe_q[4:1])
                       && (!u_reference.beat_valid_q || `SAME(beat_stripe_q[0]));

  always_comb begin
    history_same = `SAME(beat_valid_q) && `SAME(beat_index_q);
    for (int k = 0; k < 6; k++) begin
      history_same = history_same && `SAME(intensity_q[k]) && `SAME(centre_intensity_q[k]);
    end
    for (int k = 0; k < 4; k++) begin
      history_same = history_same && `SAME(colour_q[k]) && `SAME(centre_colour_q[k])
                     && `SAME(left_intensity_q[k]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pixel
    logic same;

    assign same = `SAME(g_pixel[k].u_pixel.gx_q) && `SAME(g_pixel[k].u_pixel.gy_q)
                  && `SAME(g_pixel[k].u_pixel.ax_q) && `SAME(g_pixel[k].u_pixel.ay_q)
                  && `SAME(g_pixel[k].u_pixel.forward_q)
                  && `SAME(g_pixel[k].u_pixel.low_rise_q) && `SAME(g_pixel[k].u_pixel.low_run_q)
                  && `SAME(g_pixel[k].u_pixel.high_rise_q) && `SAME(g_pixel[k].u_pixel.high_run_q)
                  && `SAME(g_pixel[k].u_pixel.magnitude_term_q)
                  && `SAME(g_pixel[k].u_pixel.forward_term_q)
                  && `SAME(g_pixel[k].u_pixel.magnitude) && `SAME(g_pixel[k].u_pixel.bin);
  end

  always_comb begin
    pixel_same = g_pixel[0].same && g_pixel[1].same && g_pixel[2].same && g_pixel[3].same;
    for (int i = 0; i < 4; i++) begin
      pixel_same = pixel_same && `SAME(column_valid_q[i]) && `SAME(column_x_q[i])
                   && `SAME(column_y_q[i]) && `SAME(name0_q[i]) && `SAME(name1_q[i]);
    end
    for (int i = 0; i < 3; i++) begin
      pixel_same = pixel_same && `SAME(name_sum_q[i][0]) && `SAME(name_sum_q[i][1]);
    end
  end

  always_comb begin
    sum_same = `SAME(sum_valid_q) && `SAME(sum_x_q) && `SAME(sum_y_q)
               && `SAME(column_energy_q) && `SAME(energy_acc_q)
               && `SAME(cell_valid_q) && `SAME(cell_x_q) && `SAME(cell_y_q) && `SAME(cell_energy_q);
    for (int b = 0; b < 6; b++) begin
      sum_same = sum_same && `SAME(column_bin_q[b]) && `SAME(bin_acc_q[b]) && `SAME(cell_bin_q[b]);
    end
    for (int c = 0; c < 2; c++) begin
      sum_same = sum_same && `SAME(column_name_q[c]) && `SAME(name_acc_q[c]) && `SAME(cell_name_q[c]);
    end
  end

  always_comb begin
    norm_same = `SAME(u_norm.scale_valid_q) && `SAME(u_norm.scale_shift_q)
                && `SAME(u_norm.scale_index_q) && `SAME(u_norm.hann_x_q) && `SAME(u_norm.hann_y_q)
                && `SAME(u_norm.recip_valid_q) && `SAME(u_norm.recip_shift_q) && `SAME(u_norm.recip_q)
                && `SAME(u_norm.window_high_q) && `SAME(u_norm.window_low_q)
                && `SAME(u_norm.walk_x_q) && `SAME(u_norm.walk_y_q) && `SAME(u_norm.walk_shift_q)
                && `SAME(u_norm.walk_recip_q) && `SAME(u_norm.walk_window_q)
                && `SAME(u_norm.walk_active_q) && `SAME(u_norm.walk_channel_q)
                && `SAME(u_norm.select_valid_q) && `SAME(u_norm.select_channel_q)
                && `SAME(u_norm.select_x_q) && `SAME(u_norm.select_y_q)
                && `SAME(u_norm.select_value_q) && `SAME(u_norm.select_shift_q)
                && `SAME(u_norm.select_recip_q) && `SAME(u_norm.select_window_q)
                && `SAME(u_norm.partial_valid_q) && `SAME(u_norm.partial_channel_q)
                && `SAME(u_norm.partial_x_q) && `SAME(u_norm.partial_y_q)
                && `SAME(u_norm.partial_sum_q) && `SAME(u_norm.partial_carry_q)
                && `SAME(u_norm.partial_colour_q) && `SAME(u_norm.partial_shift_q)
                && `SAME(u_norm.partial_window_q)
                && `SAME(u_norm.split_valid_q) && `SAME(u_norm.split_channel_q)
                && `SAME(u_norm.split_x_q) && `SAME(u_norm.split_y_q) && `SAME(u_norm.split_low_q)
                && `SAME(u_norm.split_high_sum_q) && `SAME(u_norm.split_high_carry_q)
                && `SAME(u_norm.split_colour_q) && `SAME(u_norm.split_shift_q)
                && `SAME(u_norm.split_window_q)
                && `SAME(u_norm.product_valid_q) && `SAME(u_norm.product_channel_q)
                && `SAME(u_norm.product_x_q) && `SAME(u_norm.product_y_q) && `SAME(u_norm.product_q)
                && `SAME(u_norm.product_colour_q) && `SAME(u_norm.product_shift_q)
                && `SAME(u_norm.product_window_q)
                && `SAME(u_norm.level_valid_q) && `SAME(u_norm.level_channel_q)
                && `SAME(u_norm.level_x_q) && `SAME(u_norm.level_y_q) && `SAME(u_norm.level_q)
                && `SAME(u_norm.level_window_q)
                && `SAME(u_norm.weighted_valid_q) && `SAME(u_norm.weighted_channel_q)
                && `SAME(u_norm.weighted_x_q) && `SAME(u_norm.weighted_y_q)
                && `SAME(u_norm.weighted_sum_q) && `SAME(u_norm.weighted_carry_q)
                && `SAME(u_norm.feature_valid) && `SAME(u_norm.feature_channel)
                && `SAME(u_norm.feature_x) && `SAME(u_norm.feature_y) && `SAME(u_norm.feature_value);
    for (int c = 0; c < 8; c++) begin
      norm_same = norm_same && `SAME(u_norm.walk_value_q[c]);
    end
  end

  assign write_same = `SAME(cell_word_q) && `SAME(even_word_q) && `SAME(write_q[0])
                      && `SAME(write_q[1]) && `SAME(write_addr_q) && `SAME(write_data_q)
                      && `SAME(last_write_q);

  assign invariant = outputs_same && framing_same && stripe_same && history_same
                     && pixel_same && sum_same && norm_same && write_same;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // The copies start from any state that meets the invariant.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      start_in_invariant: assume (invariant);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_comb begin
    in_pop_equal: assert (in_pop_same);
    window_start_equal: assert (window_start_same);
    window_done_equal: assert (window_done_same);
    window_training_equal: assert (window_training_same);
    framing_error_equal: assert (framing_error_same);
    fr_ce_equal: assert (fr_ce_same);
    fr_we_equal: assert (fr_we_same);
    fr_addr_equal: assert (fr_addr_same);
    fr_wdata_equal: assert (fr_wdata_same);

    framing_registers_equal: assert (framing_same);
    stripe_equal_when_valid: assert (stripe_same);
    history_registers_equal: assert (history_same);
    pixel_registers_equal: assert (pixel_same);
    sum_registers_equal: assert (sum_same);
    norm_registers_equal: assert (norm_same);
    write_registers_equal: assert (write_same);
  end

endmodule

config feature_stripe_hold_config;
  design work.feature_stripe_hold_check;
  default liblist work;
  instance feature_stripe_hold_check.u_mutant liblist mutant;
endconfig

`undef SAME
