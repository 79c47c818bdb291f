// ============================================================================
// kcf_spectral.sv : cross-spectrum, auto-spectrum and template update
// ============================================================================

module kcf_spectral
  import kcf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,
  input  logic                    scan_en,

  // Bin stream
  input  logic                    bs_valid,
  input  logic [3:0]              bs_pass,
  input  logic [2:0]              bs_channel,
  input  logic [3:0]              bs_line,
  input  logic [4:0]              bs_index,
  input  logic                    bs_first,
  input  logic                    bs_last,
  input  logic signed [15:0]      bs_re [LANES],
  input  logic signed [15:0]      bs_im [LANES],

  // Frame
  input  logic [1:0]              frame_mode,
  input  logic [15:0]             par_eta,

  // Template banks
  output logic [3:0]              tb_ce,
  output logic [3:0]              tb_we,
  output logic [3:0][10:0]        tb_addr,
  output logic [3:0][38:0]        tb_wdata,
  input  logic [3:0][38:0]        tb_rdata,

  // Accumulator
  output logic                    acc_ce,
  output logic                    acc_we,
  output logic [7:0]              acc_addr,
  output logic [255:0]            acc_wdata,
  input  logic [255:0]            acc_rdata,

  // Norms
  output logic [47:0]             norm_win,
  output logic [47:0]             norm_tpl,
  output logic                    spectral_done,

  // Error correction
  output logic [2:0]              ecc_corrected_inc,
  output logic [2:0]              ecc_uncorrectable_inc,
  input  logic                    inject_pending,
  input  logic                    inject_double,
  input  logic [5:0]              inject_pos,
  output logic                    inject_taken
);

  localparam logic [3:0] PASS_F2     = 4'd2;
  localparam logic [1:0] MODE_DETECT = 2'd0;
  localparam logic [1:0] MODE_UPDATE = 2'd1;
  localparam logic [1:0] MODE_INIT   = 2'd2;

  // The tile order and the bank interleave assume one bin per lane and two
  // lanes per tile half.
  if (LANES != 2) begin : g_lanes_check
    $error("kcf_spectral supports LANES = 2 only");
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The unit clock runs for each F2 bin and while busy_q, registered a cycle
  // ahead, shows a bin in the pipeline or an output still to fall.
  logic gclk;
  logic take;
  logic busy_q;
  logic active;

  assign active = busy_q || take;

  kcf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((active && !stall) || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Frame mode
  // ==========================================================================

  // The mode and ETA load with every F2 bin and are used from stage 1. The
  // template read in stage 0 decodes frame_mode itself, because the gate may
  // have been closed when the mode changed.
  logic [15:0] eta_q;
  logic        detect;
  logic        init;
  logic        read_template;
  logic        write_template;
  logic        read_mode;

  assign read_mode = (frame_mode == MODE_DETECT) || (frame_mode == MODE_UPDATE);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      detect         <= 1'b1;
      init           <= 1'b0;
      read_template  <= 1'b1;
      write_template <= 1'b0;
    end else if (take) begin
      detect         <= (frame_mode == MODE_DETECT);
      init           <= (frame_mode == MODE_INIT);
      read_template  <= read_mode;
      write_template <= (frame_mode == MODE_UPDATE) || (frame_mode == MODE_INIT);
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      eta_q <= par_eta;
    end
  end

  // ==========================================================================
  // Stage 0: bin selection and tile address
  // ==========================================================================

  logic [7:0] tile_0;

  // Tile column is bitrev5 of the even output number of the pair
  assign take   = bs_valid && (bs_pass == PASS_F2);
  assign tile_0 = {bs_line, bs_index[1], bs_index[2], bs_index[3], bs_index[4]};

  // ==========================================================================
  // Stages 1 to 10: control delay line
  // ==========================================================================

  // Index n of each array is the stage in which the element is held.
  logic       valid_q   [1:10];
  logic       half_q    [1:10];
  logic       first_q   [1:10];
  logic       last_q    [1:10];
  logic [2:0] channel_q [1:9];
  logic [7:0] tile_q    [1:9];

  logic       pipeline_busy;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int n = 1; n <= 10; n++) begin
        valid_q[n] <= 1'b0;
      end
    end else begin
      valid_q[1] <= take;
      for (int n = 2; n <= 10; n++) begin
        valid_q[n] <= valid_q[n-1];
      end
    end
  end

  // Each stage loads with the bin that enters it.
  always_ff @(posedge gclk) begin
    if (take) begin
      half_q[1]    <= bs_index[0];
      first_q[1]   <= bs_first && (bs_channel == 3'd0);
      last_q[1]    <= bs_last && (bs_channel == 3'd7);
      channel_q[1] <= bs_channel;
      tile_q[1]    <= tile_0;
    end
    for (int n = 2; n <= 10; n++) begin
      if (valid_q[n-1]) begin
        half_q[n]  <= half_q[n-1];
        first_q[n] <= first_q[n-1];
        last_q[n]  <= last_q[n-1];
      end
    end
    for (int n = 2; n <= 9; n++) begin
      if (valid_q[n-1]) begin
        channel_q[n] <= channel_q[n-1];
        tile_q[n]    <= tile_q[n-1];
      end
    end
  end

  // Gate hold
  // A bin in stage 10 keeps the clock for one more edge, which clears
  // spectral_done and the last memory enables.
  always_comb begin
    pipeline_busy = take;
    for (int n = 1; n <= 10; n++) begin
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
  // Stages 1 to 4: window bins
  // ==========================================================================

  logic signed [15:0] x_re_q [1:4][2];
  logic signed [15:0] x_im_q [1:4][2];

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (take) begin
        x_re_q[1][l] <= bs_re[l];
        x_im_q[1][l] <= bs_im[l];
      end
      for (int n = 2; n <= 4; n++) begin
        if (valid_q[n-1]) begin
          x_re_q[n][l] <= x_re_q[n-1][l];
          x_im_q[n][l] <= x_im_q[n-1][l];
        end
      end
    end
  end

  // ==========================================================================
  // Stages 2 and 3: template read and decode
  // ==========================================================================

  // Banks 0 and 1 hold the half-0 bins of lanes 0 and 1, banks 2 and 3 the
  // half-1 bins. All four banks are captured and the half selects.
  logic [3:0][38:0]   rd_q;
  logic [38:0]        codeword_3 [2];
  logic [31:0]        decoded_3 [2];
  logic               corrected_3 [2];
  logic               uncorrectable_3 [2];
  logic signed [15:0] t_re_q [4:8][2];
  logic signed [15:0] t_im_q [4:8][2];

  always_ff @(posedge gclk) begin
    if (valid_q[2]) begin
      rd_q <= tb_rdata;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_decode
    assign codeword_3[l] = half_q[3] ? rd_q[2 + l] : rd_q[l];

    kcf_secded_decode u_decode (
      .codeword      (codeword_3[l]),
      .data          (decoded_3[l]),
      .corrected     (corrected_3[l]),
      .uncorrectable (uncorrectable_3[l])
    );
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (valid_q[3]) begin
        t_re_q[4][l] <= decoded_3[l][15:0];
        t_im_q[4][l] <= decoded_3[l][31:16];
      end
      for (int n = 5; n <= 8; n++) begin
        if (valid_q[n-1]) begin
          t_re_q[n][l] <= t_re_q[n-1][l];
          t_im_q[n][l] <= t_im_q[n-1][l];
        end
      end
    end
  end

  // Error counts
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ecc_corrected_inc     <= 3'd0;
      ecc_uncorrectable_inc <= 3'd0;
    end else if (valid_q[3] && read_template) begin
      ecc_corrected_inc     <= 3'(corrected_3[0]) + 3'(corrected_3[1]);
      ecc_uncorrectable_inc <= 3'(uncorrectable_3[0]) + 3'(uncorrectable_3[1]);
    end else begin
      ecc_corrected_inc     <= 3'd0;
      ecc_uncorrectable_inc <= 3'd0;
    end
  end

  // ==========================================================================
  // Stages 4 to 6: products
  // ==========================================================================

  // Window times conjugate template and window power from stage 4. The
  // template power on detect and the interpolation step on update share one
  // multiplier pair from stage 5.
  logic signed [32:0] cross_re_q [2];
  logic signed [32:0] cross_im_q [2];
  logic signed [32:0] power_x_q  [2];
  logic signed [16:0] share_re_a_q [2];
  logic signed [16:0] share_re_b_q [2];
  logic signed [16:0] share_im_a_q [2];
  logic signed [16:0] share_im_b_q [2];
  logic signed [33:0] p_share_re [2];
  logic signed [33:0] p_share_im [2];

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (valid_q[4] && detect) begin
        share_re_a_q[l] <= 17'(t_re_q[4][l]);
        share_re_b_q[l] <= 17'(t_re_q[4][l]);
        share_im_a_q[l] <= 17'(t_im_q[4][l]);
        share_im_b_q[l] <= 17'(t_im_q[4][l]);
      end else if (valid_q[4]) begin
        share_re_a_q[l] <= 17'(x_re_q[4][l]) - 17'(t_re_q[4][l]);
        share_re_b_q[l] <= $signed({1'b0, eta_q});
        share_im_a_q[l] <= 17'(x_im_q[4][l]) - 17'(t_im_q[4][l]);
        share_im_b_q[l] <= $signed({1'b0, eta_q});
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_products
    kcf_spectral_dot #(.WIDTH(16), .SUBTRACT(1'b0)) u_cross_re (
      .clk(gclk), .load_first(valid_q[4]), .load_second(valid_q[5]),
      .a0(x_re_q[4][l]), .b0(t_re_q[4][l]), .a1(x_im_q[4][l]), .b1(t_im_q[4][l]),
      .result(cross_re_q[l])
    );
    kcf_spectral_dot #(.WIDTH(16), .SUBTRACT(1'b1)) u_cross_im (
      .clk(gclk), .load_first(valid_q[4]), .load_second(valid_q[5]),
      .a0(x_im_q[4][l]), .b0(t_re_q[4][l]), .a1(x_re_q[4][l]), .b1(t_im_q[4][l]),
      .result(cross_im_q[l])
    );
    kcf_spectral_power #(.WIDTH(16)) u_power_x (
      .clk(gclk), .load_first(valid_q[4]), .load_second(valid_q[5]),
      .a(x_re_q[4][l]), .b(x_im_q[4][l]), .result(power_x_q[l])
    );
    kcf_spectral_mult #(.A_WIDTH(17), .B_WIDTH(17)) u_share_re (
      .clk(gclk), .load_first(valid_q[5]), .load_second(valid_q[6]),
      .a(share_re_a_q[l]), .b(share_re_b_q[l]), .product(p_share_re[l])
    );
    kcf_spectral_mult #(.A_WIDTH(17), .B_WIDTH(17)) u_share_im (
      .clk(gclk), .load_first(valid_q[5]), .load_second(valid_q[6]),
      .a(share_im_a_q[l]), .b(share_im_b_q[l]), .product(p_share_im[l])
    );
  end

  // ==========================================================================
  // Stages 6 and 7: product rounding
  // ==========================================================================

  localparam int TERM_WIDTH = 33 - PROD_SHIFT + 1;

  logic signed [TERM_WIDTH-1:0] cross_re_6 [2];
  logic signed [TERM_WIDTH-1:0] cross_im_6 [2];
  logic signed [TERM_WIDTH-1:0] power_x_6  [2];
  logic signed [18:0]           step_re_7  [2];
  logic signed [18:0]           step_im_7  [2];
  logic signed [TERM_WIDTH-1:0] term_re_q  [2];
  logic signed [TERM_WIDTH-1:0] term_im_q  [2];
  logic signed [TERM_WIDTH-1:0] power_x_term_q [2];
  logic signed [32:0]           power_t_q  [2];
  logic signed [18:0]           step_re_q  [2];
  logic signed [18:0]           step_im_q  [2];

  for (genvar l = 0; l < 2; l++) begin : g_round
    kcf_spectral_round #(.WIDTH(33), .SHIFT(PROD_SHIFT)) u_cross_re (
      .value(cross_re_q[l]), .result(cross_re_6[l])
    );
    kcf_spectral_round #(.WIDTH(33), .SHIFT(PROD_SHIFT)) u_cross_im (
      .value(cross_im_q[l]), .result(cross_im_6[l])
    );
    kcf_spectral_round #(.WIDTH(33), .SHIFT(PROD_SHIFT)) u_power_x (
      .value(power_x_q[l]), .result(power_x_6[l])
    );
    kcf_spectral_round #(.WIDTH(34), .SHIFT(16)) u_step_re (
      .value(p_share_re[l]), .result(step_re_7[l])
    );
    kcf_spectral_round #(.WIDTH(34), .SHIFT(16)) u_step_im (
      .value(p_share_im[l]), .result(step_im_7[l])
    );
  end

  // The auto-spectrum of a training window has no imaginary part.
  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (valid_q[6] && detect) begin
        term_re_q[l] <= cross_re_6[l];
        term_im_q[l] <= cross_im_6[l];
      end else if (valid_q[6]) begin
        term_re_q[l] <= power_x_6[l];
        term_im_q[l] <= '0;
      end
      if (valid_q[6]) begin
        power_x_term_q[l] <= power_x_6[l];
      end
      if (valid_q[7]) begin
        power_t_q[l] <= 33'(p_share_re[l]) + 33'(p_share_im[l]);
        step_re_q[l] <= step_re_7[l];
        step_im_q[l] <= step_im_7[l];
      end
    end
  end

  // ==========================================================================
  // Stage 7: accumulator read-modify-write
  // ==========================================================================

  // The tile is read in stage 5 of its half-1 bins and written from stage 7,
  // three cycles later, so reads and writes fall in alternate cycles.
  logic signed [TERM_WIDTH-1:0] pair_re_q [2];
  logic signed [TERM_WIDTH-1:0] pair_im_q [2];
  logic [255:0]                 acc_rd_q;
  logic signed [TERM_WIDTH-1:0] element_re [4];
  logic signed [TERM_WIDTH-1:0] element_im [4];
  logic [255:0]                 acc_sum;
  logic                         acc_read;
  logic                         acc_write;

  always_ff @(posedge gclk) begin
    if (valid_q[6] && half_q[6] && (channel_q[6] != 3'd0)) begin
      acc_rd_q <= acc_rdata;
    end
    if (valid_q[7] && !half_q[7]) begin
      pair_re_q <= term_re_q;
      pair_im_q <= term_im_q;
    end
  end

  assign element_re[0] = pair_re_q[0];
  assign element_re[1] = pair_re_q[1];
  assign element_re[2] = term_re_q[0];
  assign element_re[3] = term_re_q[1];
  assign element_im[0] = pair_im_q[0];
  assign element_im[1] = pair_im_q[1];
  assign element_im[2] = term_im_q[0];
  assign element_im[3] = term_im_q[1];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (channel_q[7] == 3'd0) begin
        acc_sum[64*e +: 32]      = 32'(element_re[e]);
        acc_sum[64*e + 32 +: 32] = 32'(element_im[e]);
      end else begin
        acc_sum[64*e +: 32]      = saturate32(33'($signed(acc_rd_q[64*e +: 32])) + 33'(element_re[e]));
        acc_sum[64*e + 32 +: 32] = saturate32(33'($signed(acc_rd_q[64*e + 32 +: 32])) + 33'(element_im[e]));
      end
    end
  end

  assign acc_read  = valid_q[4] && half_q[4] && (channel_q[4] != 3'd0);
  assign acc_write = valid_q[7] && half_q[7];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc_ce <= 1'b0;
      acc_we <= 1'b0;
    end else begin
      acc_ce <= acc_read || acc_write;
      acc_we <= acc_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (acc_read || acc_write) begin
      acc_addr <= acc_write ? tile_q[7] : tile_q[4];
    end
    if (acc_write) begin
      acc_wdata <= acc_sum;
    end
  end

  // ==========================================================================
  // Stages 7 to 10: norms
  // ==========================================================================

  localparam int POWER_T_WIDTH = 33 - PROD_SHIFT + 1;

  logic [TERM_WIDTH:0]             power_x_pair_q;
  logic signed [POWER_T_WIDTH-1:0] power_t_8 [2];
  logic signed [POWER_T_WIDTH-1:0] power_t_9_q [2];
  logic [POWER_T_WIDTH:0]          power_t_pair_q;

  for (genvar l = 0; l < 2; l++) begin : g_round_power
    kcf_spectral_round #(.WIDTH(33), .SHIFT(PROD_SHIFT)) u_power_t (
      .value(power_t_q[l]), .result(power_t_8[l])
    );
  end

  // Both terms are never negative.
  always_ff @(posedge gclk) begin
    if (valid_q[7]) begin
      power_x_pair_q <= (TERM_WIDTH + 1)'(unsigned'(power_x_term_q[0])) + (TERM_WIDTH + 1)'(unsigned'(power_x_term_q[1]));
    end
    if (valid_q[8]) begin
      power_t_9_q <= power_t_8;
    end
    if (valid_q[9]) begin
      power_t_pair_q <= (POWER_T_WIDTH + 1)'(unsigned'(power_t_9_q[0])) + (POWER_T_WIDTH + 1)'(unsigned'(power_t_9_q[1]));
    end
  end

  always_ff @(posedge gclk) begin
    if (valid_q[8]) begin
      norm_win <= (first_q[8] ? 48'd0 : norm_win) + 48'(power_x_pair_q);
    end
    if (valid_q[10] && detect) begin
      norm_tpl <= (first_q[10] ? 48'd0 : norm_tpl) + 48'(power_t_pair_q);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      spectral_done <= 1'b0;
    end else begin
      spectral_done <= valid_q[10] && last_q[10];
    end
  end

  // ==========================================================================
  // Stage 8: template interpolation
  // ==========================================================================

  logic signed [15:0] next_re_q [2];
  logic signed [15:0] next_im_q [2];

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (valid_q[8]) begin
        next_re_q[l] <= saturate16(19'(t_re_q[8][l]) + step_re_q[l]);
        next_im_q[l] <= saturate16(19'(t_im_q[8][l]) + step_im_q[l]);
      end
    end
  end

  // ==========================================================================
  // Template write
  // ==========================================================================

  // An update writes from stage 9, nine cycles after its read, so each bank
  // alternates read and write. An initialising frame reads nothing and
  // writes the window bins from stage 4.
  logic        write_valid;
  logic        write_half;
  logic [2:0]  write_channel;
  logic [7:0]  write_tile;
  logic [38:0] init_code [2];
  logic [38:0] update_code [2];
  logic [38:0] write_code [2];
  logic        inject_now;
  logic [38:0] inject_mask;
  logic [5:0]  inject_next;

  always_comb begin
    if (init) begin
      write_valid   = valid_q[4];
      write_half    = half_q[4];
      write_channel = channel_q[4];
      write_tile    = tile_q[4];
      for (int l = 0; l < 2; l++) begin
        write_code[l] = init_code[l];
      end
    end else begin
      write_valid   = valid_q[9];
      write_half    = half_q[9];
      write_channel = channel_q[9];
      write_tile    = tile_q[9];
      for (int l = 0; l < 2; l++) begin
        write_code[l] = update_code[l];
      end
    end
  end

  // Both sources are encoded from their registers and the frame mode selects
  // after the encoders, because the mode register's fan-out in front of the
  // parity trees missed the clock by 91 ps after placement.
  for (genvar l = 0; l < 2; l++) begin : g_encode
    kcf_secded_encode u_encode_init (
      .data     ({x_im_q[4][l], x_re_q[4][l]}),
      .codeword (init_code[l])
    );

    kcf_secded_encode u_encode_update (
      .data     ({next_im_q[l], next_re_q[l]}),
      .codeword (update_code[l])
    );
  end

  // Error injection on the first word of bank 0
  assign inject_now  = inject_pending && write_valid && write_template && !write_half
                       && (write_channel == 3'd0) && (write_tile == 8'd0);
  assign inject_next = (inject_pos >= 6'd38) ? inject_pos - 6'd38 : inject_pos + 6'd1;
  assign inject_mask = (39'd1 << inject_pos) | (inject_double ? (39'd1 << inject_next) : 39'd0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      inject_taken <= 1'b0;
    end else begin
      inject_taken <= inject_now;
    end
  end

  // Bank ports
  logic [3:0] bank_read;
  logic [3:0] bank_write;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      bank_read[q]  = take && read_mode && (bs_index[0] == q[1]);
      bank_write[q] = write_valid && write_template && (write_half == q[1]);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tb_ce <= 4'd0;
      tb_we <= 4'd0;
    end else begin
      tb_ce <= bank_read | bank_write;
      tb_we <= bank_write;
    end
  end

  always_ff @(posedge gclk) begin
    for (int q = 0; q < 4; q++) begin
      if (bank_read[q] || bank_write[q]) begin
        tb_addr[q] <= bank_write[q] ? {write_channel, write_tile} : {bs_channel, tile_0};
      end
      if (bank_write[q]) begin
        tb_wdata[q] <= write_code[q % 2] ^ ((q == 0 && inject_now) ? inject_mask : 39'd0);
      end
    end
  end

  // ==========================================================================
  // Saturation
  // ==========================================================================

  function automatic logic [31:0] saturate32(input logic signed [32:0] value);
    if (value > 33'sh0_7fff_ffff) begin
      return 32'h7fff_ffff;
    end else if (value < -33'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
