// ============================================================================
// kernel_label_top_check.sv : kernel unit against its label top mutant
// ============================================================================

`define SAME(signal) (u_reference.signal == u_mutant.signal)

module kernel_label_top_check
  import kcf_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                stall,
  input logic                scan_en,
  input logic                bs_valid,
  input logic [3:0]          bs_pass,
  input logic [3:0]          bs_line,
  input logic [4:0]          bs_index,
  input logic                bs_last,
  input logic signed [15:0]  bs_re [LANES],
  input logic signed [15:0]  bs_im [LANES],
  input logic [1:0]          frame_mode,
  input logic [15:0]         par_eta,
  input logic [15:0]         par_lambda,
  input logic [15:0]         par_kw,
  input logic [47:0]         norm_win,
  input logic [47:0]         norm_tpl,
  input logic [63:0]         dual_rdata
);

  // --------------------------------------------------------------------------
  // Reference and mutant
  // --------------------------------------------------------------------------

  logic         reference_kt_we;
  logic [7:0]   reference_kt_addr;
  logic [127:0] reference_kt_wdata;
  logic         reference_dual_ce;
  logic         reference_dual_we;
  logic [7:0]   reference_dual_addr;
  logic [63:0]  reference_dual_wdata;
  logic         reference_kernel_done;

  logic         mutant_kt_we;
  logic [7:0]   mutant_kt_addr;
  logic [127:0] mutant_kt_wdata;
  logic         mutant_dual_ce;
  logic         mutant_dual_we;
  logic [7:0]   mutant_dual_addr;
  logic [63:0]  mutant_dual_wdata;
  logic         mutant_kernel_done;

  kcf_kernel u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .scan_en     (scan_en),
    .bs_valid    (bs_valid),
    .bs_pass     (bs_pass),
    .bs_line     (bs_line),
    .bs_index    (bs_index),
    .bs_last     (bs_last),
    .bs_re       (bs_re),
    .bs_im       (bs_im),
    .frame_mode  (frame_mode),
    .par_eta     (par_eta),
    .par_lambda  (par_lambda),
    .par_kw      (par_kw),
    .norm_win    (norm_win),
    .norm_tpl    (norm_tpl),
    .kt_we       (reference_kt_we),
    .kt_addr     (reference_kt_addr),
    .kt_wdata    (reference_kt_wdata),
    .dual_ce     (reference_dual_ce),
    .dual_we     (reference_dual_we),
    .dual_addr   (reference_dual_addr),
    .dual_wdata  (reference_dual_wdata),
    .dual_rdata  (dual_rdata),
    .kernel_done (reference_kernel_done)
  );

  kcf_kernel u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .scan_en     (scan_en),
    .bs_valid    (bs_valid),
    .bs_pass     (bs_pass),
    .bs_line     (bs_line),
    .bs_index    (bs_index),
    .bs_last     (bs_last),
    .bs_re       (bs_re),
    .bs_im       (bs_im),
    .frame_mode  (frame_mode),
    .par_eta     (par_eta),
    .par_lambda  (par_lambda),
    .par_kw      (par_kw),
    .norm_win    (norm_win),
    .norm_tpl    (norm_tpl),
    .kt_we       (mutant_kt_we),
    .kt_addr     (mutant_kt_addr),
    .kt_wdata    (mutant_kt_wdata),
    .dual_ce     (mutant_dual_ce),
    .dual_we     (mutant_dual_we),
    .dual_addr   (mutant_dual_addr),
    .dual_wdata  (mutant_dual_wdata),
    .dual_rdata  (dual_rdata),
    .kernel_done (mutant_kernel_done)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  logic kt_we_same;
  logic kt_addr_same;
  logic kt_wdata_same;
  logic dual_ce_same;
  logic dual_we_same;
  logic dual_addr_same;
  logic dual_wdata_same;
  logic kernel_done_same;
  logic outputs_same;

  assign kt_we_same       = (reference_kt_we == mutant_kt_we);
  assign kt_addr_same     = (reference_kt_addr == mutant_kt_addr);
  assign kt_wdata_same    = (reference_kt_wdata == mutant_kt_wdata);
  assign dual_ce_same     = (reference_dual_ce == mutant_dual_ce);
  assign dual_we_same     = (reference_dual_we == mutant_dual_we);
  assign dual_addr_same   = (reference_dual_addr == mutant_dual_addr);
  assign dual_wdata_same  = (reference_dual_wdata == mutant_dual_wdata);
  assign kernel_done_same = (reference_kernel_done == mutant_kernel_done);

  assign outputs_same = kt_we_same && kt_addr_same && kt_wdata_same
                        && dual_ce_same && dual_we_same && dual_addr_same && dual_wdata_same
                        && kernel_done_same;

  // --------------------------------------------------------------------------
  // Lemmas
  // --------------------------------------------------------------------------

  logic control_same;
  logic operand_same;
  logic kernel_same;
  logic update_same;
  logic product_same;
  logic label_same;
  logic packing_same;
  logic invariant;

  always_comb begin
    control_same = `SAME(busy_q) && `SAME(done_pending_q)
                   && `SAME(detect) && `SAME(update) && `SAME(init)
                   && `SAME(eta_q) && `SAME(lambda_q) && `SAME(kw_q)
                   && `SAME(row_q) && `SAME(column_q) && `SAME(read_pending_q);
    for (int n = 1; n <= 14; n++) begin
      control_same = control_same && `SAME(valid_q[n]) && `SAME(k4_q[n])
                     && `SAME(half_q[n]) && `SAME(last_q[n]) && `SAME(tile_q[n]);
    end
  end

  always_comb begin
    operand_same = `SAME(norm_win_in_q) && `SAME(norm_tpl_in_q)
                   && `SAME(norm_win_q) && `SAME(norm_tpl_q) && `SAME(offset_q)
                   && `SAME(alpha_word_q);
    for (int l = 0; l < 2; l++) begin
      for (int n = 1; n <= 4; n++) begin
        operand_same = operand_same && `SAME(k_re_q[n][l]) && `SAME(k_im_q[n][l]);
      end
      operand_same = operand_same && `SAME(alpha_q[l]);
    end
  end

  always_comb begin
    kernel_same = 1'b1;
    for (int l = 0; l < 2; l++) begin
      kernel_same = kernel_same && `SAME(distance_q[l]) && `SAME(distance_clamped_q[l])
                    && `SAME(exp_index_q[l]) && `SAME(kernel_value_q[l])
                    && `SAME(response_re_q[l]) && `SAME(response_im_q[l]);
    end
  end

  always_comb begin
    update_same = 1'b1;
    for (int l = 0; l < 2; l++) begin
      update_same = update_same && `SAME(denominator_q[2][l]) && `SAME(denominator_q[3][l])
                    && `SAME(mantissa_q[l]) && `SAME(reciprocal_q[l])
                    && `SAME(gauss_row_q[l]) && `SAME(gauss_column_q[l]) && `SAME(label_q[l])
                    && `SAME(quotient_q[l]) && `SAME(guard_q[l]) && `SAME(sticky_q[l])
                    && `SAME(fresh_q[l]) && `SAME(change_q[l]) && `SAME(step_q[l])
                    && `SAME(blended_q[l]);
      for (int n = 3; n <= 7; n++) begin
        update_same = update_same && `SAME(exponent_q[n][l]);
      end
      for (int n = 10; n <= 13; n++) begin
        update_same = update_same && `SAME(old_q[n][l]);
      end
    end
  end

  // Every multiplier register stays equal, the product of lane 0's first
  // multiplier included. Only bit 33 of what the mutant reads from it differs.
  for (genvar l = 0; l < 2; l++) begin : g_multiply
    logic same;

    assign same = `SAME(g_multiply[l].u_first.low_q) && `SAME(g_multiply[l].u_first.high_q)
                  && `SAME(g_multiply[l].u_first.product)
                  && `SAME(g_multiply[l].u_second.low_q) && `SAME(g_multiply[l].u_second.high_q)
                  && `SAME(g_multiply[l].u_second.product)
                  && `SAME(g_multiply[l].u_third.low_q) && `SAME(g_multiply[l].u_third.high_q)
                  && `SAME(g_multiply[l].u_third.product);
  end

  assign product_same = g_multiply[0].same && g_multiply[1].same;

  // Bit 33 of the first product reaches only the label rounding, whose top
  // bits 19 to 16 the label register drops, and the detect product reads
  // bits 31 to 0.
  assign label_same = `SAME(first_product[0][32:0]) && `SAME(first_product[1])
                      && `SAME(label_round[0][15:0]) && `SAME(label_round[1])
                      && `SAME(weighted_re[0]) && `SAME(weighted_re[1]);

  always_comb begin
    packing_same = `SAME(turn_pair_q[0]) && `SAME(turn_pair_q[1])
                   && `SAME(dual_pair_q[0]) && `SAME(dual_pair_q[1]);
  end

  assign invariant = outputs_same && control_same && operand_same && kernel_same
                     && update_same && product_same && label_same && packing_same;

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
    kt_we_equal: assert (kt_we_same);
    kt_addr_equal: assert (kt_addr_same);
    kt_wdata_equal: assert (kt_wdata_same);
    dual_ce_equal: assert (dual_ce_same);
    dual_we_equal: assert (dual_we_same);
    dual_addr_equal: assert (dual_addr_same);
    dual_wdata_equal: assert (dual_wdata_same);
    kernel_done_equal: assert (kernel_done_same);

    control_registers_equal: assert (control_same);
    operand_registers_equal: assert (operand_same);
    kernel_registers_equal: assert (kernel_same);
    update_registers_equal: assert (update_same);
    product_registers_equal: assert (product_same);
    label_equal_below_top: assert (label_same);
    packing_registers_equal: assert (packing_same);
  end

endmodule

config kernel_label_top_config;
  design work.kernel_label_top_check;
  default liblist work;
  instance kernel_label_top_check.u_mutant liblist mutant;
endconfig

`undef SAME
