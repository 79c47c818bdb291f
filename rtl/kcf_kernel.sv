// ============================================================================
// kcf_kernel.sv : Gaussian kernel, response product and dual update
// ============================================================================

module kcf_kernel
  import kcf_pkg::*;
  import kcf_tables_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,
  input  logic                    scan_en,

  // Bin stream
  input  logic                    bs_valid,
  input  logic [3:0]              bs_pass,
  input  logic [3:0]              bs_line,
  input  logic [4:0]              bs_index,
  input  logic                    bs_last,
  input  logic signed [15:0]      bs_re [LANES],
  input  logic signed [15:0]      bs_im [LANES],

  // Frame
  input  logic [1:0]              frame_mode,
  input  logic [15:0]             par_eta,
  input  logic [15:0]             par_lambda,
  input  logic [15:0]             par_kw,
  input  logic [47:0]             norm_win,
  input  logic [47:0]             norm_tpl,

  // Turn bank writes
  output logic                    kt_we,
  output logic [7:0]              kt_addr,
  output logic [127:0]            kt_wdata,

  // Dual coefficients
  output logic                    dual_ce,
  output logic                    dual_we,
  output logic [7:0]              dual_addr,
  output logic [63:0]             dual_wdata,
  input  logic [63:0]             dual_rdata,

  output logic                    kernel_done
);

  localparam logic [3:0] PASS_K1     = 4'd3;
  localparam logic [3:0] PASS_K2     = 4'd4;
  localparam logic [3:0] PASS_K4     = 4'd6;
  localparam logic [1:0] MODE_DETECT = 2'd0;
  localparam logic [1:0] MODE_UPDATE = 2'd1;
  localparam logic [1:0] MODE_INIT   = 2'd2;

  if (LANES != 2) begin : g_lanes_check
    $error("kcf_kernel supports LANES = 2 only");
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The unit clock runs for every bin of K1 to K4 and while busy_q,
  // registered a cycle ahead, shows a bin in the pipeline or an output still
  // to fall. K1 and K3 carry no work here but let the frame registers and the
  // norm pipeline settle before K2 and K4.
  logic gclk;
  logic kernel_window;
  logic take;
  logic busy_q;
  logic done_pending_q;
  logic active;

  assign kernel_window = bs_valid && (bs_pass >= PASS_K1) && (bs_pass <= PASS_K4);
  assign active        = busy_q || kernel_window;

  kcf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((active && !stall) || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Frame mode and parameters
  // ==========================================================================

  logic [15:0] eta_q;
  logic [15:0] lambda_q;
  logic [15:0] kw_q;
  logic        detect;
  logic        update;
  logic        init;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      detect <= 1'b1;
      update <= 1'b0;
      init   <= 1'b0;
    end else if (kernel_window) begin
      detect <= (frame_mode == MODE_DETECT);
      update <= (frame_mode == MODE_UPDATE);
      init   <= (frame_mode == MODE_INIT);
    end
  end

  always_ff @(posedge gclk) begin
    if (kernel_window) begin
      eta_q    <= par_eta;
      lambda_q <= par_lambda;
      kw_q     <= par_kw;
    end
  end

  // ==========================================================================
  // Kernel distance offset
  // ==========================================================================

  // The norms hold still from the end of the spectral passes. These
  // registers load with every bin of K1 to K4, so they have settled long
  // before the first bin of K2.
  localparam int NORM_WIDTH = 49 - NORM_SHIFT + 1;

  logic [47:0]                  norm_win_in_q;
  logic [47:0]                  norm_tpl_in_q;
  logic signed [NORM_WIDTH-1:0] norm_win_round;
  logic signed [NORM_WIDTH-1:0] norm_tpl_round;
  logic signed [NORM_WIDTH-1:0] norm_win_q;
  logic signed [NORM_WIDTH-1:0] norm_tpl_q;
  logic signed [NORM_WIDTH:0]   offset_q;

  always_ff @(posedge gclk) begin
    if (kernel_window) begin
      norm_win_in_q <= norm_win;
      norm_tpl_in_q <= norm_tpl;
    end
  end

  kcf_spectral_round #(.WIDTH(49), .SHIFT(NORM_SHIFT)) u_round_win (
    .value  ($signed({1'b0, norm_win_in_q})),
    .result (norm_win_round)
  );

  kcf_spectral_round #(.WIDTH(49), .SHIFT(NORM_SHIFT)) u_round_tpl (
    .value  ($signed({1'b0, norm_tpl_in_q})),
    .result (norm_tpl_round)
  );

  always_ff @(posedge gclk) begin
    if (kernel_window) begin
      norm_win_q <= norm_win_round;
      norm_tpl_q <= norm_tpl_round;
      if (detect) begin
        offset_q <= (NORM_WIDTH + 1)'(norm_tpl_q) + (NORM_WIDTH + 1)'(norm_win_q);
      end else begin
        offset_q <= (NORM_WIDTH + 1)'(norm_win_q) + (NORM_WIDTH + 1)'(norm_win_q);
      end
    end
  end

  // ==========================================================================
  // Stage 0: bin selection
  // ==========================================================================

  logic [7:0] tile_0;

  // Tile column is bitrev5 of the even output number of the pair
  assign take   = bs_valid && ((bs_pass == PASS_K2) || (bs_pass == PASS_K4));
  assign tile_0 = {bs_line, bs_index[1], bs_index[2], bs_index[3], bs_index[4]};

  // ==========================================================================
  // Stages 1 to 14: control delay line
  // ==========================================================================

  logic       valid_q [1:14];
  logic       k4_q    [1:14];
  logic       half_q  [1:14];
  logic       last_q  [1:14];
  logic [7:0] tile_q  [1:14];
  logic [4:0] row_q;
  logic [4:0] column_q;
  logic       pipeline_busy;
  logic       k2_bin [1:14];
  logic       k4_bin [1:14];
  logic       k4_detect [1:14];
  logic       k4_train [1:14];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int n = 1; n <= 14; n++) begin
        valid_q[n] <= 1'b0;
      end
    end else begin
      valid_q[1] <= take;
      for (int n = 2; n <= 14; n++) begin
        valid_q[n] <= valid_q[n-1];
      end
    end
  end

  // Each stage loads with the bin that enters it.
  always_ff @(posedge gclk) begin
    if (take) begin
      k4_q[1]   <= (bs_pass == PASS_K4);
      half_q[1] <= bs_index[0];
      last_q[1] <= bs_last;
      tile_q[1] <= tile_0;
      row_q     <= {1'b0, bs_line};
      column_q  <= bitrev5(bs_index);
    end
    for (int n = 2; n <= 14; n++) begin
      if (valid_q[n-1]) begin
        k4_q[n]   <= k4_q[n-1];
        half_q[n] <= half_q[n-1];
        last_q[n] <= last_q[n-1];
        tile_q[n] <= tile_q[n-1];
      end
    end
  end

  // Bin kinds by stage
  always_comb begin
    for (int n = 1; n <= 14; n++) begin
      k2_bin[n]    = valid_q[n] && !k4_q[n];
      k4_bin[n]    = valid_q[n] && k4_q[n];
      k4_detect[n] = valid_q[n] && k4_q[n] && detect;
      k4_train[n]  = valid_q[n] && k4_q[n] && !detect;
    end
  end

  // Gate hold
  // done_pending_q keeps the clock for the edge that clears kernel_done.
  always_comb begin
    pipeline_busy = take || done_pending_q;
    for (int n = 1; n <= 14; n++) begin
      pipeline_busy = pipeline_busy || valid_q[n];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= pipeline_busy;
    end
  end

  // ==========================================================================
  // Stages 1 to 4: lane outputs
  // ==========================================================================

  logic signed [15:0] k_re_q [1:4][2];
  logic signed [15:0] k_im_q [1:4][2];

  // Stages 2 to 4 feed only the detect product.
  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (take) begin
        k_re_q[1][l] <= bs_re[l];
        k_im_q[1][l] <= bs_im[l];
      end
      for (int n = 2; n <= 4; n++) begin
        if (k4_detect[n-1]) begin
          k_re_q[n][l] <= k_re_q[n-1][l];
          k_im_q[n][l] <= k_im_q[n-1][l];
        end
      end
    end
  end

  // ==========================================================================
  // Dual coefficient read
  // ==========================================================================

  // A detect frame reads the tile from stage 0 for the product in stage 4.
  // An update reads it from stage 6 for the interpolation in stage 9 and
  // writes it back from stage 14, so reads and writes alternate.
  logic [63:0] alpha_word_q;
  logic        read_pending_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= dual_ce && !dual_we;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_pending_q) begin
      alpha_word_q <= dual_rdata;
    end
  end

  // ==========================================================================
  // K2: Gaussian kernel
  // ==========================================================================

  logic signed [NORM_WIDTH+1:0] distance_q [2];
  logic [19:0]                  distance_clamped_q [2];
  logic signed [37:0]           scaled [2];
  logic [7:0]                   exp_index_q [2];
  logic [15:0]                  kernel_value_q [2];

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (k2_bin[1]) begin
        distance_q[l] <= (NORM_WIDTH + 2)'(offset_q) - ((NORM_WIDTH + 2)'(k_re_q[1][l]) <<< 1);
      end

      if (k2_bin[2]) begin
        if (distance_q[l] < 0) begin
          distance_clamped_q[l] <= 20'd0;
        end else if (distance_q[l] > $signed((NORM_WIDTH + 2)'(20'hf_ffff))) begin
          distance_clamped_q[l] <= 20'hf_ffff;
        end else begin
          distance_clamped_q[l] <= distance_q[l][19:0];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (k2_bin[5]) begin
        exp_index_q[l] <= (scaled[l][35:24] != 12'd0) ? 8'd255 : scaled[l][23:16];
      end
      if (k2_bin[6]) begin
        kernel_value_q[l] <= EXP_TABLE[exp_index_q[l]];
      end
    end
  end

  // ==========================================================================
  // K4 detect: kernel spectrum times dual coefficients
  // ==========================================================================

  localparam int PRODUCT_WIDTH = 32 - ALPHA_FRAC + 1;

  logic signed [15:0]              alpha_q [2];
  logic signed [31:0]              weighted_re [2];
  logic signed [31:0]              weighted_im [2];
  logic signed [PRODUCT_WIDTH-1:0] weighted_re_round [2];
  logic signed [PRODUCT_WIDTH-1:0] weighted_im_round [2];
  logic signed [15:0]              response_re_q [2];
  logic signed [15:0]              response_im_q [2];

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (k4_detect[3]) begin
        alpha_q[l] <= alpha_word_q[16 * (2 * half_q[3] + l) +: 16];
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_response
    kcf_spectral_round #(.WIDTH(32), .SHIFT(ALPHA_FRAC)) u_round_re (
      .value(weighted_re[l]), .result(weighted_re_round[l])
    );
    kcf_spectral_round #(.WIDTH(32), .SHIFT(ALPHA_FRAC)) u_round_im (
      .value(weighted_im[l]), .result(weighted_im_round[l])
    );
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (k4_detect[6]) begin
        response_re_q[l] <= saturate16(40'(weighted_re_round[l]));
        response_im_q[l] <= saturate16(40'(weighted_im_round[l]));
      end
    end
  end

  // ==========================================================================
  // K4 update: regularized reciprocal
  // ==========================================================================

  logic [16:0] denominator_q [2:3][2];
  logic [4:0]  exponent_q [3:7][2];
  logic [6:0]  mantissa_q [2];
  logic [15:0] reciprocal_q [2];
  logic signed [17:0] denominator_1 [2];
  logic [16:0] normalized [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      denominator_1[l] = 18'(k_re_q[1][l]) + 18'($signed({1'b0, lambda_q}));
      normalized[l]    = denominator_q[3][l] << (5'd16 - exponent_q[3][l]);
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (k4_train[1]) begin
        denominator_q[2][l] <= (denominator_1[l] < 18'sd1) ? 17'd1 : denominator_1[l][16:0];
      end
      if (k4_train[2]) begin
        denominator_q[3][l] <= denominator_q[2][l];
        exponent_q[3][l]    <= leading_one(denominator_q[2][l]);
      end
      if (k4_train[3]) begin
        mantissa_q[l] <= normalized[l][16:10];
      end
      if (k4_train[4]) begin
        reciprocal_q[l] <= RECIP_TABLE[mantissa_q[l][5:0]];
      end
      for (int n = 4; n <= 7; n++) begin
        if (k4_train[n-1]) begin
          exponent_q[n][l] <= exponent_q[n-1][l];
        end
      end
    end
  end

  // ==========================================================================
  // K4 update: label
  // ==========================================================================

  logic [15:0]        gauss_row_q [2];
  logic [15:0]        gauss_column_q [2];
  logic signed [33:0] label_product [2];
  logic signed [19:0] label_round [2];
  logic [15:0]        label_q [2];

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (k4_train[1]) begin
        gauss_row_q[l]    <= GAUSS[row_q | 5'(16 * l)];
        gauss_column_q[l] <= GAUSS[column_q];
      end
      if (k4_train[4]) begin
        label_q[l] <= label_round[l][15:0];
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_label
    kcf_spectral_round #(.WIDTH(34), .SHIFT(15)) u_round_label (
      .value(label_product[l]), .result(label_round[l])
    );
  end

  // ==========================================================================
  // K4 update: new dual coefficient
  // ==========================================================================

  // The shift is 15 + e - ALPHA_FRAC and may be negative for a large
  // ALPHA_FRAC, so the constant part is split into a fixed left shift and a
  // fixed right offset added to e.
  localparam int RIGHT_BASE  = (15 - ALPHA_FRAC > 0) ? 15 - ALPHA_FRAC : 0;
  localparam int LEFT_BASE   = (ALPHA_FRAC - 15 > 0) ? ALPHA_FRAC - 15 : 0;
  localparam int RATIO_WIDTH = 34 + LEFT_BASE;

  logic signed [33:0]        ratio_product [2];
  logic [RATIO_WIDTH-1:0]    ratio_value [2];
  logic [5:0]                ratio_shift [2];
  logic [RATIO_WIDTH:0]      ratio_shifted [2];
  logic [RATIO_WIDTH-1:0]    quotient_q [2];
  logic                      guard_q [2];
  logic                      sticky_q [2];
  logic signed [15:0]        fresh_q [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      ratio_value[l]   = RATIO_WIDTH'(unsigned'(ratio_product[l])) << LEFT_BASE;
      ratio_shift[l]   = 6'(exponent_q[7][l]) + 6'(RIGHT_BASE);
      ratio_shifted[l] = {ratio_value[l], 1'b0} >> ratio_shift[l];
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (k4_train[7]) begin
        quotient_q[l] <= ratio_shifted[l][RATIO_WIDTH:1];
        guard_q[l]    <= ratio_shifted[l][0];
        sticky_q[l]   <= |(ratio_value[l] & (((RATIO_WIDTH'(1) << ratio_shift[l]) - RATIO_WIDTH'(1)) >> 1));
      end
      if (k4_train[8]) begin
        fresh_q[l] <= saturate16(40'(quotient_q[l]) + 40'(guard_q[l] && (sticky_q[l] || quotient_q[l][0])));
      end
    end
  end

  // ==========================================================================
  // K4 update: interpolation
  // ==========================================================================

  logic signed [15:0] old_q [10:13][2];
  logic signed [16:0] change_q [2];
  logic signed [33:0] change_product [2];
  logic signed [18:0] step_round [2];
  logic signed [18:0] step_q [2];
  logic signed [15:0] blended_q [2];

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (k4_train[9]) begin
        old_q[10][l] <= alpha_word_q[16 * (2 * half_q[9] + l) +: 16];
        change_q[l]  <= 17'(fresh_q[l]) - 17'($signed(alpha_word_q[16 * (2 * half_q[9] + l) +: 16]));
      end
      for (int n = 11; n <= 13; n++) begin
        if (k4_train[n-1]) begin
          old_q[n][l] <= old_q[n-1][l];
        end
      end
      if (k4_train[12]) begin
        step_q[l] <= step_round[l];
      end
      if (k4_train[13]) begin
        blended_q[l] <= saturate16(40'(old_q[13][l]) + 40'(step_q[l]));
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_blend
    kcf_spectral_round #(.WIDTH(34), .SHIFT(16)) u_round_step (
      .value(change_product[l]), .result(step_round[l])
    );
  end

  // ==========================================================================
  // Shared multipliers
  // ==========================================================================

  // Three multipliers a lane serve all passes, because K2 and K4 never
  // overlap and a K4 update needs three products at once. The operand
  // select follows the frame mode, or for the third multiplier the pass of
  // the bin in stage 10. Each multiplier loads only for the bins whose
  // product is used.
  logic signed [16:0] first_a [2];
  logic signed [16:0] first_b [2];
  logic signed [16:0] second_a [2];
  logic signed [16:0] second_b [2];
  logic signed [20:0] third_a [2];
  logic signed [16:0] third_b [2];
  logic signed [33:0] first_product [2];
  logic signed [33:0] second_product [2];
  logic signed [37:0] third_product [2];
  logic               first_load [2];
  logic               second_load [2];
  logic               third_load [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (detect) begin
        first_a[l]  = 17'(k_re_q[4][l]);
        first_b[l]  = 17'(alpha_q[l]);
        second_a[l] = 17'(k_im_q[4][l]);
        second_b[l] = 17'(alpha_q[l]);
      end else begin
        first_a[l]  = $signed({1'b0, gauss_row_q[l]});
        first_b[l]  = $signed({1'b0, gauss_column_q[l]});
        second_a[l] = $signed({1'b0, label_q[l]});
        second_b[l] = $signed({1'b0, reciprocal_q[l]});
      end
      if (k4_bin[10]) begin
        third_a[l] = 21'(change_q[l]);
        third_b[l] = $signed({1'b0, eta_q});
      end else begin
        third_a[l] = $signed({1'b0, distance_clamped_q[l]});
        third_b[l] = $signed({1'b0, kw_q});
      end
    end
  end

  // Each multiplier loads at the stage of its operands: stage 4 on detect,
  // 2 and 5 on a training frame, and for the third 3 on K2 and 10 on a
  // training K4.
  always_comb begin
    first_load[0]  = detect ? k4_detect[4] : k4_train[2];
    first_load[1]  = detect ? k4_detect[5] : k4_train[3];
    second_load[0] = detect ? k4_detect[4] : k4_train[5];
    second_load[1] = detect ? k4_detect[5] : k4_train[6];
    third_load[0]  = k2_bin[3] || k4_train[10];
    third_load[1]  = k2_bin[4] || k4_train[11];
  end

  for (genvar l = 0; l < 2; l++) begin : g_multiply
    kcf_spectral_mult #(.A_WIDTH(17), .B_WIDTH(17)) u_first (
      .clk(gclk), .load_first(first_load[0]), .load_second(first_load[1]),
      .a(first_a[l]), .b(first_b[l]), .product(first_product[l])
    );
    kcf_spectral_mult #(.A_WIDTH(17), .B_WIDTH(17)) u_second (
      .clk(gclk), .load_first(second_load[0]), .load_second(second_load[1]),
      .a(second_a[l]), .b(second_b[l]), .product(second_product[l])
    );
    kcf_spectral_mult #(.A_WIDTH(21), .B_WIDTH(17)) u_third (
      .clk(gclk), .load_first(third_load[0]), .load_second(third_load[1]),
      .a(third_a[l]), .b(third_b[l]), .product(third_product[l])
    );

    assign scaled[l]         = third_product[l];
    assign weighted_re[l]    = first_product[l][31:0];
    assign weighted_im[l]    = second_product[l][31:0];
    assign label_product[l]  = first_product[l];
    assign ratio_product[l]  = second_product[l];
    assign change_product[l] = third_product[l][33:0];
  end

  // ==========================================================================
  // Tile packing
  // ==========================================================================

  // Half-0 values are held for one cycle and the whole tile word is issued
  // with the half-1 values.
  logic        turn_k2;
  logic        turn_k4;
  logic [15:0] turn_re [2];
  logic [15:0] turn_im [2];
  logic [31:0] turn_pair_q [2];
  logic        turn_write;

  assign turn_k2 = valid_q[7] && !k4_q[7];
  assign turn_k4 = valid_q[7] && k4_q[7] && detect;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (turn_k4) begin
        turn_re[l] = response_re_q[l];
        turn_im[l] = response_im_q[l];
      end else begin
        turn_re[l] = {1'b0, kernel_value_q[l][15:1]};
        turn_im[l] = 16'd0;
      end
    end
    turn_write = (turn_k2 || turn_k4) && half_q[7];
  end

  always_ff @(posedge gclk) begin
    if ((turn_k2 || turn_k4) && !half_q[7]) begin
      for (int l = 0; l < 2; l++) begin
        turn_pair_q[l] <= {turn_im[l], turn_re[l]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      kt_we <= 1'b0;
    end else begin
      kt_we <= turn_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (turn_write) begin
      kt_addr  <= tile_q[7];
      kt_wdata <= {turn_im[1], turn_re[1], turn_im[0], turn_re[0], turn_pair_q[1], turn_pair_q[0]};
    end
  end

  // Dual coefficient packing
  logic        dual_write;
  logic [7:0]  dual_tile;
  logic        dual_last;
  logic [15:0] dual_value [2];
  logic [15:0] dual_pair_q [2];
  logic        dual_read;
  logic        dual_hold;

  // An initialising frame writes the new coefficients from stage 9 without
  // reading the memory, whose contents are undefined after power-up.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      dual_value[l] = init ? fresh_q[l] : blended_q[l];
    end
    if (init) begin
      dual_hold  = valid_q[9] && k4_q[9] && !half_q[9];
      dual_write = valid_q[9] && k4_q[9] && half_q[9];
      dual_tile  = tile_q[9];
      dual_last  = last_q[9];
    end else begin
      dual_hold  = valid_q[14] && k4_q[14] && update && !half_q[14];
      dual_write = valid_q[14] && k4_q[14] && update && half_q[14];
      dual_tile  = tile_q[14];
      dual_last  = last_q[14];
    end
    if (detect) begin
      dual_read = take && (bs_pass == PASS_K4) && !bs_index[0];
    end else begin
      dual_read = valid_q[6] && k4_q[6] && update && !half_q[6];
    end
  end

  always_ff @(posedge gclk) begin
    if (dual_hold) begin
      dual_pair_q <= dual_value;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      dual_ce <= 1'b0;
      dual_we <= 1'b0;
    end else begin
      dual_ce <= dual_read || dual_write;
      dual_we <= dual_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (dual_write) begin
      dual_addr <= dual_tile;
    end else if (dual_read && detect) begin
      dual_addr <= tile_0;
    end else if (dual_read) begin
      dual_addr <= tile_q[6];
    end
    if (dual_write) begin
      dual_wdata <= {dual_value[1], dual_value[0], dual_pair_q[1], dual_pair_q[0]};
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      done_pending_q <= 1'b0;
      kernel_done    <= 1'b0;
    end else begin
      done_pending_q <= (turn_write && last_q[7]) || (dual_write && dual_last);
      kernel_done    <= done_pending_q;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic signed [15:0] saturate16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sh7fff;
    end else if (value < -40'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [4:0] leading_one(input logic [16:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

endmodule
