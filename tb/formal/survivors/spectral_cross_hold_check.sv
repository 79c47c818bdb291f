// ============================================================================
// spectral_cross_hold_check.sv : spectral unit against its cross hold mutant
// ============================================================================

`define SAME(signal) (u_reference.signal == u_mutant.signal)

module spectral_cross_hold_check
  import kcf_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                stall,
  input logic                scan_en,
  input logic                bs_valid,
  input logic [3:0]          bs_pass,
  input logic [2:0]          bs_channel,
  input logic [3:0]          bs_line,
  input logic [4:0]          bs_index,
  input logic                bs_first,
  input logic                bs_last,
  input logic signed [15:0]  bs_re [LANES],
  input logic signed [15:0]  bs_im [LANES],
  input logic [1:0]          frame_mode,
  input logic [15:0]         par_eta,
  input logic [3:0][38:0]    tb_rdata,
  input logic [255:0]        acc_rdata,
  input logic                inject_pending,
  input logic                inject_double,
  input logic [5:0]          inject_pos
);

  // --------------------------------------------------------------------------
  // Reference and mutant
  // --------------------------------------------------------------------------

  logic [3:0]       reference_tb_ce;
  logic [3:0]       reference_tb_we;
  logic [3:0][10:0] reference_tb_addr;
  logic [3:0][38:0] reference_tb_wdata;
  logic             reference_acc_ce;
  logic             reference_acc_we;
  logic [7:0]       reference_acc_addr;
  logic [255:0]     reference_acc_wdata;
  logic [47:0]      reference_norm_win;
  logic [47:0]      reference_norm_tpl;
  logic             reference_spectral_done;
  logic [2:0]       reference_ecc_corrected_inc;
  logic [2:0]       reference_ecc_uncorrectable_inc;
  logic             reference_inject_taken;

  logic [3:0]       mutant_tb_ce;
  logic [3:0]       mutant_tb_we;
  logic [3:0][10:0] mutant_tb_addr;
  logic [3:0][38:0] mutant_tb_wdata;
  logic             mutant_acc_ce;
  logic             mutant_acc_we;
  logic [7:0]       mutant_acc_addr;
  logic [255:0]     mutant_acc_wdata;
  logic [47:0]      mutant_norm_win;
  logic [47:0]      mutant_norm_tpl;
  logic             mutant_spectral_done;
  logic [2:0]       mutant_ecc_corrected_inc;
  logic [2:0]       mutant_ecc_uncorrectable_inc;
  logic             mutant_inject_taken;

  kcf_spectral u_reference (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stall                 (stall),
    .scan_en               (scan_en),
    .bs_valid              (bs_valid),
    .bs_pass               (bs_pass),
    .bs_channel            (bs_channel),
    .bs_line               (bs_line),
    .bs_index              (bs_index),
    .bs_first              (bs_first),
    .bs_last               (bs_last),
    .bs_re                 (bs_re),
    .bs_im                 (bs_im),
    .frame_mode            (frame_mode),
    .par_eta               (par_eta),
    .tb_ce                 (reference_tb_ce),
    .tb_we                 (reference_tb_we),
    .tb_addr               (reference_tb_addr),
    .tb_wdata              (reference_tb_wdata),
    .tb_rdata              (tb_rdata),
    .acc_ce                (reference_acc_ce),
    .acc_we                (reference_acc_we),
    .acc_addr              (reference_acc_addr),
    .acc_wdata             (reference_acc_wdata),
    .acc_rdata             (acc_rdata),
    .norm_win              (reference_norm_win),
    .norm_tpl              (reference_norm_tpl),
    .spectral_done         (reference_spectral_done),
    .ecc_corrected_inc     (reference_ecc_corrected_inc),
    .ecc_uncorrectable_inc (reference_ecc_uncorrectable_inc),
    .inject_pending        (inject_pending),
    .inject_double         (inject_double),
    .inject_pos            (inject_pos),
    .inject_taken          (reference_inject_taken)
  );

  kcf_spectral u_mutant (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stall                 (stall),
    .scan_en               (scan_en),
    .bs_valid              (bs_valid),
    .bs_pass               (bs_pass),
    .bs_channel            (bs_channel),
    .bs_line               (bs_line),
    .bs_index              (bs_index),
    .bs_first              (bs_first),
    .bs_last               (bs_last),
    .bs_re                 (bs_re),
    .bs_im                 (bs_im),
    .frame_mode            (frame_mode),
    .par_eta               (par_eta),
    .tb_ce                 (mutant_tb_ce),
    .tb_we                 (mutant_tb_we),
    .tb_addr               (mutant_tb_addr),
    .tb_wdata              (mutant_tb_wdata),
    .tb_rdata              (tb_rdata),
    .acc_ce                (mutant_acc_ce),
    .acc_we                (mutant_acc_we),
    .acc_addr              (mutant_acc_addr),
    .acc_wdata             (mutant_acc_wdata),
    .acc_rdata             (acc_rdata),
    .norm_win              (mutant_norm_win),
    .norm_tpl              (mutant_norm_tpl),
    .spectral_done         (mutant_spectral_done),
    .ecc_corrected_inc     (mutant_ecc_corrected_inc),
    .ecc_uncorrectable_inc (mutant_ecc_uncorrectable_inc),
    .inject_pending        (inject_pending),
    .inject_double         (inject_double),
    .inject_pos            (inject_pos),
    .inject_taken          (mutant_inject_taken)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  logic tb_ce_same;
  logic tb_we_same;
  logic tb_addr_same;
  logic tb_wdata_same;
  logic acc_ce_same;
  logic acc_we_same;
  logic acc_addr_same;
  logic acc_wdata_same;
  logic norm_win_same;
  logic norm_tpl_same;
  logic spectral_done_same;
  logic ecc_inc_same;
  logic inject_taken_same;
  logic outputs_same;

  assign tb_ce_same         = (reference_tb_ce == mutant_tb_ce);
  assign tb_we_same         = (reference_tb_we == mutant_tb_we);
  assign acc_ce_same        = (reference_acc_ce == mutant_acc_ce);
  assign acc_we_same        = (reference_acc_we == mutant_acc_we);
  assign acc_addr_same      = (reference_acc_addr == mutant_acc_addr);
  assign acc_wdata_same     = (reference_acc_wdata == mutant_acc_wdata);
  assign norm_win_same      = (reference_norm_win == mutant_norm_win);
  assign norm_tpl_same      = (reference_norm_tpl == mutant_norm_tpl);
  assign spectral_done_same = (reference_spectral_done == mutant_spectral_done);
  assign ecc_inc_same       = (reference_ecc_corrected_inc == mutant_ecc_corrected_inc)
                              && (reference_ecc_uncorrectable_inc == mutant_ecc_uncorrectable_inc);
  assign inject_taken_same  = (reference_inject_taken == mutant_inject_taken);

  always_comb begin
    tb_addr_same  = 1'b1;
    tb_wdata_same = 1'b1;
    for (int q = 0; q < 4; q++) begin
      tb_addr_same  = tb_addr_same && (reference_tb_addr[q] == mutant_tb_addr[q]);
      tb_wdata_same = tb_wdata_same && (reference_tb_wdata[q] == mutant_tb_wdata[q]);
    end
  end

  assign outputs_same = tb_ce_same && tb_we_same && tb_addr_same && tb_wdata_same
                        && acc_ce_same && acc_we_same && acc_addr_same && acc_wdata_same
                        && norm_win_same && norm_tpl_same && spectral_done_same
                        && ecc_inc_same && inject_taken_same;

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------

  logic control_same;
  logic operand_same;
  logic product_same;
  logic cross_same;
  logic term_same;
  logic invariant;

  always_comb begin
    control_same = `SAME(busy_q) && `SAME(eta_q) && `SAME(detect) && `SAME(init)
                   && `SAME(read_template) && `SAME(write_template);
    for (int n = 1; n <= 10; n++) begin
      control_same = control_same && `SAME(valid_q[n]) && `SAME(half_q[n])
                     && `SAME(first_q[n]) && `SAME(last_q[n]);
    end
    for (int n = 1; n <= 9; n++) begin
      control_same = control_same && `SAME(channel_q[n]) && `SAME(tile_q[n]);
    end
  end

  always_comb begin
    operand_same = 1'b1;
    for (int q = 0; q < 4; q++) begin
      operand_same = operand_same && `SAME(rd_q[q]);
    end
    for (int l = 0; l < 2; l++) begin
      for (int n = 1; n <= 4; n++) begin
        operand_same = operand_same && `SAME(x_re_q[n][l]) && `SAME(x_im_q[n][l]);
      end
      for (int n = 4; n <= 8; n++) begin
        operand_same = operand_same && `SAME(t_re_q[n][l]) && `SAME(t_im_q[n][l]);
      end
      operand_same = operand_same && `SAME(share_re_a_q[l]) && `SAME(share_re_b_q[l])
                     && `SAME(share_im_a_q[l]) && `SAME(share_im_b_q[l]);
    end
  end

  // The result register of lane 1's imaginary cross product stays equal. Only
  // bit 11 of what the mutant reads from it differs.
  for (genvar l = 0; l < 2; l++) begin : g_products
    logic same;

    assign same = `SAME(g_products[l].u_cross_re.low_q) && `SAME(g_products[l].u_cross_re.high_q)
                  && `SAME(g_products[l].u_cross_re.result)
                  && `SAME(g_products[l].u_cross_im.low_q) && `SAME(g_products[l].u_cross_im.high_q)
                  && `SAME(g_products[l].u_cross_im.result)
                  && `SAME(g_products[l].u_power_x.high_q) && `SAME(g_products[l].u_power_x.middle_q)
                  && `SAME(g_products[l].u_power_x.low_q) && `SAME(g_products[l].u_power_x.result)
                  && `SAME(g_products[l].u_share_re.low_q) && `SAME(g_products[l].u_share_re.high_q)
                  && `SAME(g_products[l].u_share_re.product)
                  && `SAME(g_products[l].u_share_im.low_q) && `SAME(g_products[l].u_share_im.high_q)
                  && `SAME(g_products[l].u_share_im.product);
  end

  assign product_same = g_products[0].same && g_products[1].same;

  // The cross products are read only by the next stage under valid_q[6], one
  // edge after valid_q[5] loads them.
  assign cross_same = `SAME(cross_im_q[0])
                      && (!u_reference.valid_q[6] || `SAME(cross_im_q[1]));

  always_comb begin
    term_same = `SAME(acc_rd_q) && `SAME(power_x_pair_q) && `SAME(power_t_pair_q);
    for (int l = 0; l < 2; l++) begin
      term_same = term_same && `SAME(term_re_q[l]) && `SAME(term_im_q[l])
                  && `SAME(power_x_term_q[l]) && `SAME(power_t_q[l])
                  && `SAME(step_re_q[l]) && `SAME(step_im_q[l])
                  && `SAME(pair_re_q[l]) && `SAME(pair_im_q[l])
                  && `SAME(power_t_9_q[l]) && `SAME(next_re_q[l]) && `SAME(next_im_q[l]);
    end
  end

  assign invariant = outputs_same && control_same && operand_same && product_same
                     && cross_same && term_same;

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
    tb_ce_equal: assert (tb_ce_same);
    tb_we_equal: assert (tb_we_same);
    tb_addr_equal: assert (tb_addr_same);
    tb_wdata_equal: assert (tb_wdata_same);
    acc_ce_equal: assert (acc_ce_same);
    acc_we_equal: assert (acc_we_same);
    acc_addr_equal: assert (acc_addr_same);
    acc_wdata_equal: assert (acc_wdata_same);
    norm_win_equal: assert (norm_win_same);
    norm_tpl_equal: assert (norm_tpl_same);
    spectral_done_equal: assert (spectral_done_same);
    ecc_inc_equal: assert (ecc_inc_same);
    inject_taken_equal: assert (inject_taken_same);

    control_registers_equal: assert (control_same);
    operand_registers_equal: assert (operand_same);
    product_registers_equal: assert (product_same);
    cross_equal_when_valid: assert (cross_same);
    term_registers_equal: assert (term_same);
  end

endmodule

config spectral_cross_hold_config;
  design work.spectral_cross_hold_check;
  default liblist work;
  instance spectral_cross_hold_check.u_mutant liblist mutant;
endconfig

`undef SAME
