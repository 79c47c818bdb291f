// ============================================================================
// kcf_kernel_tb.sv : kernel unit against the model, random stalls
// ============================================================================

module kcf_kernel_tb;

  import kcf_pkg::*;
  import kcf_tables_pkg::bitrev5;

  localparam logic [3:0] PASS_K1 = 4'd3;
  localparam logic [3:0] PASS_K2 = 4'd4;
  localparam logic [3:0] PASS_K3 = 4'd5;
  localparam logic [3:0] PASS_K4 = 4'd6;
  localparam logic [1:0] MODE_DETECT = 2'd0;

  localparam int CASES = 7;
  localparam string CASE_NAME [CASES] = '{
    "k2_detect", "k4_detect", "k2_clamp", "k4_update", "k2_update", "k4_init", "k4_update_wide"
  };

  // ==========================================================================
  // Clock and stall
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
  // Device and memory
  // ==========================================================================

  logic               bs_valid;
  logic [3:0]         bs_pass;
  logic [3:0]         bs_line;
  logic [4:0]         bs_index;
  logic               bs_last;
  logic signed [15:0] bs_re [LANES];
  logic signed [15:0] bs_im [LANES];
  logic [1:0]         frame_mode;
  logic [15:0]        par_eta;
  logic [15:0]        par_lambda;
  logic [15:0]        par_kw;
  logic [47:0]        norm_win;
  logic [47:0]        norm_tpl;
  logic               kt_we;
  logic [7:0]         kt_addr;
  logic [127:0]       kt_wdata;
  logic               dual_ce;
  logic               dual_we;
  logic [7:0]         dual_addr;
  logic [63:0]        dual_wdata;
  logic [63:0]        dual_rdata;
  logic               kernel_done;

  kcf_kernel u_dut (.*);

  kcf_sram #(.WIDTH(64), .DEPTH(256)) u_dual (
    .clk     (clk),
    .rst_n   (rst_n),
    .stall   (stall),
    .scan_en (scan_en),
    .ce      (dual_ce),
    .we      (dual_we),
    .addr    (dual_addr),
    .wdata   (dual_wdata),
    .rdata   (dual_rdata)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // stream.hex: lane outputs {im, re} at i * 32 + j
  // dual_in.hex, out.hex: tile words, address a * 16 + b
  // scalars.hex: pass, mode, eta, lambda, kw, NZ or NX, NT
  logic [31:0]  stream [1024];
  logic [63:0]  dual_in [256];
  logic [127:0] expected [256];
  logic [47:0]  scalars [7];
  string        folder;
  int           errors;

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] wanted);
    if (seen !== wanted) begin
      errors++;
      if (errors < 12) begin
        $display("%s: seen %h expected %h", what, seen, wanted);
      end
    end
  endtask

  // ==========================================================================
  // Bin stream source
  // ==========================================================================

  task automatic present(input logic valid, input logic [3:0] pass, input int line, input int index,
                         input logic [31:0] lane0, input logic [31:0] lane1);
    @(negedge clk);
    bs_valid = valid;
    bs_pass  = pass;
    bs_line  = 4'(line);
    bs_index = 5'(index);
    bs_last  = (line == 15) && (index == 31);
    bs_re[0] = lane0[15:0];
    bs_im[0] = lane0[31:16];
    bs_re[1] = lane1[15:0];
    bs_im[1] = lane1[31:16];
    stall    = pick_stall();
    while (stall) begin
      @(negedge clk);
      stall = pick_stall();
    end
  endtask

  task automatic run_pass(input logic [3:0] pass);
    int column;
    for (int line = 0; line < 16; line++) begin
      for (int index = 0; index < 32; index++) begin
        column = int'(bitrev5(5'(index)));
        present(1'b1, pass, line, index, stream[line * 32 + column], stream[(line + 16) * 32 + column]);
      end
    end
  endtask

  task automatic run_filler(input int blocks);
    logic [3:0] pass;
    for (int block = 0; block < blocks; block++) begin
      pass = ($urandom_range(1) == 0) ? PASS_K1 : PASS_K3;
      for (int index = 0; index < 32; index++) begin
        present($urandom_range(3) != 0, pass, $urandom_range(15), index, $urandom, $urandom);
      end
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // The turn bank port has no ce, so a write is taken in every cycle with
  // kt_we and no stall.
  logic [127:0] turn_seen [256];
  int           turn_writes;
  int           done_total;
  int           dual_writes;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      if (kt_we) begin
        turn_seen[kt_addr] <= kt_wdata;
        turn_writes        <= turn_writes + 1;
      end
      if (dual_ce && dual_we) begin
        dual_writes <= dual_writes + 1;
      end
      if (kernel_done) begin
        done_total <= done_total + 1;
      end
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic to_turn;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/unit/arith";
    end
    errors     = 0;
    scan_en    = 1'b0;
    bs_valid   = 1'b0;
    bs_pass    = 4'd0;
    bs_line    = 4'd0;
    bs_index   = 5'd0;
    bs_last    = 1'b0;
    bs_re      = '{default: 16'sd0};
    bs_im      = '{default: 16'sd0};
    frame_mode = 2'd0;
    par_eta    = 16'd0;
    par_lambda = 16'd0;
    par_kw     = 16'd0;
    norm_win   = 48'd0;
    norm_tpl   = 48'd0;

    stall = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (kt_we !== 1'b0 || dual_ce !== 1'b0 || kernel_done !== 1'b0) begin
      errors++;
      $display("outputs not cleared by a reset under stall");
    end

    for (int n = 0; n < CASES; n++) begin
      $readmemh({folder, "/kernel/", CASE_NAME[n], "/stream.hex"}, stream);
      $readmemh({folder, "/kernel/", CASE_NAME[n], "/dual_in.hex"}, dual_in);
      $readmemh({folder, "/kernel/", CASE_NAME[n], "/out.hex"}, expected);
      $readmemh({folder, "/kernel/", CASE_NAME[n], "/scalars.hex"}, scalars);
      for (int a = 0; a < 256; a++) begin
        u_dual.g_256x64.u_macro.mem[a] = dual_in[a];
        turn_seen[a]                   = 'x;
      end

      @(negedge clk);
      stall_percent = 15 * (n % 4);
      frame_mode    = scalars[1][1:0];
      par_eta       = scalars[2][15:0];
      par_lambda    = scalars[3][15:0];
      par_kw        = scalars[4][15:0];
      norm_win      = scalars[5];
      norm_tpl      = scalars[6];
      turn_writes   = 0;
      dual_writes   = 0;
      done_total    = 0;

      run_filler(2);
      run_pass(scalars[0][3:0]);
      run_filler(1);
      repeat (40) begin
        present(1'b0, 4'd0, 0, 0, 32'd0, 32'd0);
      end

      // Results
      to_turn = (scalars[0][3:0] == PASS_K2) || (scalars[1][1:0] == MODE_DETECT);
      for (int a = 0; a < 256; a++) begin
        if (to_turn) begin
          check($sformatf("%s turn word %0d", CASE_NAME[n], a), turn_seen[a], expected[a]);
        end else begin
          check($sformatf("%s dual word %0d", CASE_NAME[n], a), 128'(u_dual.g_256x64.u_macro.mem[a]), expected[a]);
        end
      end
      check({CASE_NAME[n], " turn writes"}, 128'(turn_writes), to_turn ? 128'(256) : 128'(0));
      check({CASE_NAME[n], " dual writes"}, 128'(dual_writes), to_turn ? 128'(0) : 128'(256));
      check({CASE_NAME[n], " kernel_done pulses"}, 128'(done_total), 128'(1));
      $display("%s: %0d turn writes, %0d dual writes, errors so far %0d", CASE_NAME[n], turn_writes, dual_writes, errors);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL kcf_kernel_tb: %0d mismatches", errors);
    end
    $display("PASS kcf_kernel_tb");
    $finish;
  end

endmodule
