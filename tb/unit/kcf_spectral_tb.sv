// ============================================================================
// kcf_spectral_tb.sv : spectral unit against the model, random stalls
// ============================================================================

module kcf_spectral_tb;

  import kcf_pkg::*;
  import kcf_tables_pkg::bitrev5;

  localparam logic [3:0] PASS_F1 = 4'd1;
  localparam logic [3:0] PASS_F2 = 4'd2;
  localparam logic [3:0] PASS_K1 = 4'd3;

  localparam int CASES = 3;
  localparam string CASE_NAME [CASES] = '{"detect", "update", "init"};

  // ==========================================================================
  // Clock, reset and stall
  // ==========================================================================

  logic clk;
  logic rst_n;
  logic stall;
  logic scan_en;
  int   stall_percent;

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = !clk;
    end
  end

  function automatic logic pick_stall();
    return ($urandom_range(99) < stall_percent);
  endfunction

  // ==========================================================================
  // Device and memories
  // ==========================================================================

  logic               bs_valid;
  logic [3:0]         bs_pass;
  logic [2:0]         bs_channel;
  logic [3:0]         bs_line;
  logic [4:0]         bs_index;
  logic               bs_first;
  logic               bs_last;
  logic signed [15:0] bs_re [LANES];
  logic signed [15:0] bs_im [LANES];
  logic [1:0]         frame_mode;
  logic [15:0]        par_eta;
  logic [3:0]         tb_ce;
  logic [3:0]         tb_we;
  logic [3:0][10:0]   tb_addr;
  logic [3:0][38:0]   tb_wdata;
  logic [3:0][38:0]   tb_rdata;
  logic               acc_ce;
  logic               acc_we;
  logic [7:0]         acc_addr;
  logic [255:0]       acc_wdata;
  logic [255:0]       acc_rdata;
  logic [47:0]        norm_win;
  logic [47:0]        norm_tpl;
  logic               spectral_done;
  logic [2:0]         ecc_corrected_inc;
  logic [2:0]         ecc_uncorrectable_inc;
  logic               inject_pending;
  logic               inject_double;
  logic [5:0]         inject_pos;
  logic               inject_taken;

  kcf_spectral u_dut (.*);

  for (genvar q = 0; q < 4; q++) begin : g_bank
    kcf_sram #(.WIDTH(39), .DEPTH(2048)) u_sram (
      .clk     (clk),
      .stall   (stall),
      .scan_en (scan_en),
      .ce      (tb_ce[q]),
      .we      (tb_we[q]),
      .addr    (tb_addr[q]),
      .wdata   (tb_wdata[q]),
      .rdata   (tb_rdata[q])
    );
  end

  kcf_sram #(.WIDTH(256), .DEPTH(256)) u_accum (
    .clk     (clk),
    .stall   (stall),
    .scan_en (scan_en),
    .ce      (acc_ce),
    .we      (acc_we),
    .addr    (acc_addr),
    .wdata   (acc_wdata),
    .rdata   (acc_rdata)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // window.hex: {im, re} at c * 1024 + i * 32 + j
  // template_*.hex: bank q word a at q * 2048 + a
  // scalars.hex: mode, eta, arm, double, pos, NZ or NX, NT, corrected,
  //              uncorrectable, injections taken
  logic [31:0]  window [8192];
  logic [38:0]  template_in [8192];
  logic [38:0]  template_out [8192];
  logic [255:0] accum_out [256];
  logic [47:0]  scalars [10];
  string        folder;
  int           errors;

  task automatic check(input string what, input logic [255:0] seen, input logic [255:0] expected);
    if (seen !== expected) begin
      errors++;
      if (errors < 12) begin
        $display("%s: seen %h expected %h", what, seen, expected);
      end
    end
  endtask

  task automatic load_banks();
    for (int a = 0; a < 2048; a++) begin
      g_bank[0].u_sram.g_2048x39.u_macro.mem[a] = template_in[a];
      g_bank[1].u_sram.g_2048x39.u_macro.mem[a] = template_in[2048 + a];
      g_bank[2].u_sram.g_2048x39.u_macro.mem[a] = template_in[4096 + a];
      g_bank[3].u_sram.g_2048x39.u_macro.mem[a] = template_in[6144 + a];
    end
  endtask

  task automatic check_banks(input string name);
    for (int a = 0; a < 2048; a++) begin
      check($sformatf("%s bank 0 word %0d", name, a), 256'(g_bank[0].u_sram.g_2048x39.u_macro.mem[a]), 256'(template_out[a]));
      check($sformatf("%s bank 1 word %0d", name, a), 256'(g_bank[1].u_sram.g_2048x39.u_macro.mem[a]), 256'(template_out[2048 + a]));
      check($sformatf("%s bank 2 word %0d", name, a), 256'(g_bank[2].u_sram.g_2048x39.u_macro.mem[a]), 256'(template_out[4096 + a]));
      check($sformatf("%s bank 3 word %0d", name, a), 256'(g_bank[3].u_sram.g_2048x39.u_macro.mem[a]), 256'(template_out[6144 + a]));
    end
  endtask

  // ==========================================================================
  // Bin stream source
  // ==========================================================================

  // A sample stays on the stream until a cycle without stall takes it, as
  // from a frozen sequencer.
  task automatic present(input logic valid, input logic [3:0] pass, input logic [2:0] channel,
                         input int line, input int index, input logic [31:0] lane0, input logic [31:0] lane1);
    @(negedge clk);
    bs_valid   = valid;
    bs_pass    = pass;
    bs_channel = channel;
    bs_line    = 4'(line);
    bs_index   = 5'(index);
    bs_first   = (line == 0) && (index == 0);
    bs_last    = (line == 15) && (index == 31);
    bs_re[0]   = lane0[15:0];
    bs_im[0]   = lane0[31:16];
    bs_re[1]   = lane1[15:0];
    bs_im[1]   = lane1[31:16];
    stall      = pick_stall();
    while (stall) begin
      @(negedge clk);
      stall = pick_stall();
    end
  endtask

  task automatic run_pass(input int channel);
    int column;
    for (int line = 0; line < 16; line++) begin
      for (int index = 0; index < 32; index++) begin
        column = int'(bitrev5(5'(index)));
        present(1'b1, PASS_F2, 3'(channel), line, index,
                window[channel * 1024 + line * 32 + column],
                window[channel * 1024 + (line + 16) * 32 + column]);
      end
    end
  endtask

  // Other passes and idle blocks keep the phase in whole blocks of 32.
  task automatic run_filler(input int blocks);
    logic [3:0] pass;
    logic       valid;
    for (int block = 0; block < blocks; block++) begin
      pass  = ($urandom_range(1) == 0) ? PASS_F1 : PASS_K1;
      valid = ($urandom_range(3) != 0);
      for (int index = 0; index < 32; index++) begin
        present(valid, pass, 3'($urandom_range(7)), $urandom_range(14), index, $urandom, $urandom);
      end
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int  corrected_total;
  int  uncorrectable_total;
  int  taken_total;
  int  done_total;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      corrected_total     <= corrected_total + int'(ecc_corrected_inc);
      uncorrectable_total <= uncorrectable_total + int'(ecc_uncorrectable_inc);
      if (inject_taken) begin
        taken_total    <= taken_total + 1;
        inject_pending <= 1'b0;
      end
      if (spectral_done) begin
        done_total <= done_total + 1;
      end
    end
  end

  // No accumulator access once the last channel is done
  always @(posedge clk) begin
    if (rst_n && !stall && acc_ce && done_total != 0) begin
      errors++;
      $display("accumulator access after spectral_done");
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/unit/arith";
    end
    errors              = 0;
    scan_en             = 1'b0;
    bs_valid            = 1'b0;
    bs_pass             = 4'd0;
    bs_channel          = 3'd0;
    bs_line             = 4'd0;
    bs_index            = 5'd0;
    bs_first            = 1'b0;
    bs_last             = 1'b0;
    bs_re               = '{default: 16'sd0};
    bs_im               = '{default: 16'sd0};
    frame_mode          = 2'd0;
    par_eta             = 16'd0;
    inject_pending      = 1'b0;
    inject_double       = 1'b0;
    inject_pos          = 6'd0;
    corrected_total     = 0;
    uncorrectable_total = 0;
    taken_total         = 0;
    done_total          = 0;

    // Reset while stalled, which the clock gate enable must let through
    stall = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (tb_ce !== 4'd0 || acc_ce !== 1'b0 || spectral_done !== 1'b0 || inject_taken !== 1'b0
        || ecc_corrected_inc !== 3'd0 || ecc_uncorrectable_inc !== 3'd0) begin
      errors++;
      $display("outputs not cleared by a reset under stall");
    end

    for (int n = 0; n < CASES; n++) begin
      $readmemh({folder, "/spectral/", CASE_NAME[n], "/window.hex"}, window);
      $readmemh({folder, "/spectral/", CASE_NAME[n], "/template_in.hex"}, template_in);
      $readmemh({folder, "/spectral/", CASE_NAME[n], "/template_out.hex"}, template_out);
      $readmemh({folder, "/spectral/", CASE_NAME[n], "/accum_out.hex"}, accum_out);
      $readmemh({folder, "/spectral/", CASE_NAME[n], "/scalars.hex"}, scalars);
      load_banks();

      @(negedge clk);
      stall_percent       = (n == 0) ? 30 : (n == 1) ? 60 : 10;
      frame_mode          = scalars[0][1:0];
      par_eta             = scalars[1][15:0];
      inject_pending      = scalars[2][0];
      inject_double       = scalars[3][0];
      inject_pos          = scalars[4][5:0];
      corrected_total     = 0;
      uncorrectable_total = 0;
      taken_total         = 0;
      done_total          = 0;

      // Pass order of a window: F1(0) F1(1) F2(0) F1(2) F2(1) .. F2(6) F2(7)
      run_filler(2);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        run_pass(channel);
        if (channel < CHANNELS - 2) begin
          run_filler($urandom_range(1, 3));
        end
      end
      run_filler(1);
      repeat (40) begin
        present(1'b0, 4'd0, 3'd0, 0, 0, 32'd0, 32'd0);
      end

      // Results
      for (int a = 0; a < 256; a++) begin
        check($sformatf("%s accumulator word %0d", CASE_NAME[n], a), u_accum.g_256x256.u_macro.mem[a], accum_out[a]);
      end
      check_banks(CASE_NAME[n]);
      check({CASE_NAME[n], " norm_win"}, 256'(norm_win), 256'(scalars[5]));
      if (scalars[0] == 48'd0) begin
        check({CASE_NAME[n], " norm_tpl"}, 256'(norm_tpl), 256'(scalars[6]));
      end
      check({CASE_NAME[n], " corrected count"}, 256'(corrected_total), 256'(scalars[7]));
      check({CASE_NAME[n], " uncorrectable count"}, 256'(uncorrectable_total), 256'(scalars[8]));
      check({CASE_NAME[n], " injections taken"}, 256'(taken_total), 256'(scalars[9]));
      check({CASE_NAME[n], " spectral_done pulses"}, 256'(done_total), 256'(1));
      $display("%s: NZ/NX %0d NT %0d corrected %0d uncorrectable %0d taken %0d, errors so far %0d",
               CASE_NAME[n], norm_win, norm_tpl, corrected_total, uncorrectable_total, taken_total, errors);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL kcf_spectral_tb: %0d mismatches", errors);
    end
    $display("PASS kcf_spectral_tb");
    $finish;
  end

endmodule
